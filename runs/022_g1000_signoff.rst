Grade rcb-g1000: whole sign-off at 1.0 GHz
==========================================

``make signoff-g1000 SIGNOFF_FLAGS=--record`` on the layout of run 1 (record 021), at 82b638b
with the working tree's Makefile: synthesis of the grade, the base layout (the grade's frozen
start), the grade's layout and hand-off views, ``signoff run signoff/rcb_g1000.toml --record``,
then ``make checks`` and ``make paths`` on the grade (``build/checks_g1000``). 26 min 54 s.

Verdict: ``SIGNOFF PASS rcb-g1000: 31 passed; not applicable: antenna, levels, record``. The
record check wrote the grade's 18 figures to ``runs/signoff.csv`` for the first time; the base's
rows did not move. ``CHECKS PASS``. The goal on ``period_ns`` (at most 1.000) passed with
``period_ns=1``, and ``frozen`` passed its three items (pins, pin order and outline of the base's
final layout).

Figures beside the base's (base: release 1.1, the clean checkout of 85ebe44, record 019)
----------------------------------------------------------------------------------------

===================================  ==================  ==================
figure                               base, 1.176 ns      grade, 1.000 ns
===================================  ==================  ==================
setup at SS / TT / FF, ``func``      +74.5 / +293.7 /    +66.7 / +182.5 /
                                     +366.9 ps           +235.7 ps
hold at SS / TT / FF                 +29.9 / +17.4 /     +27.0 / +18.0 /
                                     +8.9 ps             +8.9 ps
mean clock arrival at SS / TT / FF   231.3 / 171.3 /     227.9 / 168.4 /
                                     137.6 ps            135.0 ps
port registers, farthest from the    8.7 ps (58.8)       10.1 ps (50)
mean at SS (limit)
clock skew (sign-off) / slew at TT   28.6 ps / 26.3 ps   22.2 ps / 32.6 ps
insertion at SS (``make checks``)    270.2 ps            258.9 ps
skew at SS, SRAM pins included       48.2 ps             37.3 ps (estimate)
(``make checks``)
synthesized / placed cells           35,627 / 42,628     36,071 / 43,537
cell area / utilization              6,357 um2 / 59.3%   6,452 um2 / 60.0%
SLVT share of logic cells            3.71%               4.39%
wire length / vias                   262,611 um /        269,338 um /
                                     432,399             444,767
power (TT, workload at the period)   55.19 mW            61.94 mW
leakage at TT                        0.804 mW            0.816 mW
static IR drop, worst rail           0.90% (VSS)         1.16% (VSS)
mutants, all / control               29 of 30 / 19 of    29 of 30 / 19 of
                                     20                  20
coverage, lines / branches           99.3% / 93.7%       99.3% / 93.7%
DRC markers of stock classes         28,829              30,264
===================================  ==================  ==================

The same two mutants survive as in the base (22 and 97, design review, section Mutants): the
bench and RTL are the same, and the grade's bench runs at 1.000 ns. The crossing runs at
1.002 ns are the configuration's ``[[extra_bench]]``, which the sign-off counts for mutants and
coverage; ``make bench-g1000-offset`` runs them with their own verdict (7 of 7 pass).

Worst path of each group, setup at SS in ``func`` (``make paths``)
--------------------------------------------------------------------

========================  ========  =====  ========  =======  ======  =======  =======================
group                     slack ps  cells  cells ps  wire ps  launch  capture  end
========================  ========  =====  ========  =======  ======  =======  =======================
adder stages              +66.7     15     720.8     1.8      247.6   212.5    ``s3_subtract`` to
                                                                               ``s4_leading_zeros[1]``
allocator loop (heads)    +130.3    17     688.3     14.5     246.1   210.8    ``g_ingress[1]`` head to
                                                                               its ``in_ready``
hazard check into S0      +129.8    14     502.0     19.7     250.4   120.7    ``u_bank0.u_s0_gate``
                                                                               clock gate enable
input port                +78.0     7      178.2     15.3     (port)  150.3    ``ingress3_valid`` to
                                                                               its head's clock gate
tag read                  +188.6    12     492.5     22.3     223.5   209.4    ``u_bank1`` line buffer
                                                                               ``free[1]``
output port               +134.1    2      112.3     27.8     256.3   245.0    ``l2_req_valid``
data read                 +446.4    5      216.3     19.9     233.8   201.0    line buffer half data
crossing to ``clk``       +585.9    6      287.9     10.4     63.6    210.1    ``counter_holding[1]``
crossing to ``hclk``      +724.8    1      68.2      8.6      254.4   53.7     reset synchronizer
========================  ========  =====  ========  =======  ======  =======  =======================

The adder path is no longer a ripple chain: 15 cells (AO332 and AO331 carry terms, then three FAx1)
of 720.8 ps, LVT 6, RVT 8, SLVT 1, against 39 cells and 958.1 ps on the released layout. The loop
and hazard paths are 17 and 14 cells where they were 20. Hold at FF by class, ``func``: SRAM inputs
+14.0 ps, scan +8.9, ingress inputs +12.7, ingress outputs +70.1, ``l2_credit`` +19.7, L2 outputs
+52.8, AHB inputs +10.5, AHB outputs +52.3, synchronizers +12.7 ps.

Hand-off check of the grade's views in the same run: ``HANDOFF CHECK PASS``. Its constraints read
60.3 ps of setup at SS against the sign-off's 66.7 ps, a difference of 6.4 ps (5.2 ps on the
base), from the flow's own extraction of the hand-off SPEF.
