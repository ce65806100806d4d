Grade rcb-g1000: the released layout timed at 1.0 GHz
=====================================================

The first step of the 1.0 GHz grade, before any change to synthesis or the layout: the layout of
release 1.1 (its base layout, byte-identical to that of 85ebe44 and e7449a5) timed under the
grade's constraints, and the worst path of each group read cell by cell.

How it was run (commit ae30332 and the target added after it; ``make reading-g1000`` repeats it):

- ``signoff run signoff/rcb_g1000.toml --only timing -D layout=build/flow/results/asap7/rcb/base``:
  the sign-off's own extraction and timing sessions of the base layout, with the grade's constraints
  (``clk`` 1.000 ns, scan budgets 500 ps, crossing bounds 1.000 ns; everything else as the base).
- ``scripts/setup_groups.tcl`` on the sign-off's database and SS parasitics, then
  ``scripts/path_groups.py`` and ``scripts/path_detail.py`` (cells, threshold voltage, drive, wire).

Verdict of the timing checks
----------------------------

``slack`` fails at one item, setup in ``func`` at SS: -101.5 ps, 279 of 17,745 endpoints miss, by
13.05 ns in all. ``sdc``, ``constrained``, ``exceptions``, ``clocks``, ``electrical``, ``corners``
and ``parasitics`` pass (7 of 8 checks).

==========================  =========  =========  =========
figure                      SS         TT         FF
==========================  =========  =========  =========
setup, ``func``             -101.5 ps  +117.7 ps  +190.9 ps
hold, ``func``              +29.9 ps   +17.4 ps   +8.9 ps
mean arrival of ``clk``     231.3 ps   171.3 ps   137.6 ps
port registers, farthest    8.7 ps     7.6 ps     7.0 ps
from the mean (2,986)
==========================  =========  =========  =========

The port registers stand well inside the grade's window of 50 ps (5% of 1.000 ns) at every
corner: the spread is not a risk of the grade as the layout stands. Clock skew is 28.6 ps and the
latency 231.3 ps at SS.

Worst path of each group, setup at SS in ``func``
-------------------------------------------------

========================  ========  =====  ========  =======  ========  =========  ====================================
group                     slack ps  cells  cells ps  wire ps  launch    capture    threshold voltage of the cells
========================  ========  =====  ========  =======  ========  =========  ====================================
adder stages              -101.5    39     958.1     3.0      248.6     212.0      SLVT 28, LVT 11; 33 of 39 at x1
allocator loop (heads)    -13.1     20     811.1     14.3     248.2     209.2      SLVT 12, RVT 6, LVT 2; 12 at x1
hazard check into S0      +1.1      20     808.2     23.2     248.2     211.5      SLVT 10, RVT 6, LVT 4; 14 at x1
input port                -19.6     8      353.4     37.0     (port)    214.0      SLVT 3, RVT 3, LVT 2
tag read to ``augend``    +35.2     12     639.8     19.7     227.7     215.3      RVT 8, LVT 2, SLVT 2
output port               +92.5     2      113.9     15.7     254.9     248.6      LVT 2
data read                 +445.7    4      222.0     4.9      258.1     212.4      RVT 4
crossing to ``clk``       +592.4    6      274.8     11.1     63.7      206.5      RVT 6
crossing to ``hclk``      +753.5    2      118.2     1.1      251.1     54.4       RVT 2
========================  ========  =====  ========  =======  ========  =========  ====================================

Launch and capture are the clock's arrival at the two registers (ps). The paths:

- Adder stages: ``u_bank1.g_lane[1].u_add.s3_subtract`` to ``s4_leading_zeros[0]``. Sixteen full
  adders (FAx1, output CON) in one carry chain, each followed by an SLVT INVx1, then MAJx2, XOR2,
  AND2, AND4 and AO21: a ripple-carry adder, whose 39 cells lie within 5 um of each other (x 113
  to 118, y 68 to 73). 28 of the 39 cells are already SLVT; the chain's FAs are LVT or SLVT at x1,
  the only size that ASAP7 has of FA. The capture register's clock arrives 36.6 ps before the
  launch register's (36.9 ps of reconvergence credit comes back, from the derates on the shared
  tree).
- Allocator loop: ``g_ingress[2].u_fifo.head_beat[153]`` to ``g_ingress[0].u_fifo.head_beat[48]``,
  through OR5/OR4 and AND5 of the claim rule, three rebuffer BUFs (x2 and x3) and an AO332. Its last
  cell is a hold buffer (BUFx2, RVT, 30.0 ps) that the repair at FF put on this setup path.
- Hazard check into S0: the same start, into ``u_bank1.s0_beat[26]``.
- Input port: ``ingress2_valid`` to ``g_ingress[2].u_fifo.g_entry[1].beat[160]``; 37.0 ps of wire
  (11.2 and 17.0 ps on the two longest nets) and a hold buffer (29.0 ps) at the end.
- Tag read: the tag register file's ``rdata_out[15]`` to ``u_bank0.augend[2][1]``, mostly RVT
  AO32/AO332 at x1.

Synthesis of this netlist reported the clock of 1,176 ps met with 2 ps to spare by its estimate,
and named an adder path (``addend`` to ``s3_aligned``) as its latest: it builds each adder only as
fast as the clock that it is given needs.

Whole layout: 42,628 logic cells, SLVT 1,581 (3.71%), LVT 2,579, RVT 38,468.

Plan drawn from the reading
---------------------------

1. The adder and allocator paths are cells, not wires (3.0 and 14.3 ps of wire), and the adder is
   a ripple chain whose cells are mostly SLVT already. Threshold voltage and sizing can't take
   101.5 ps out of 16 x1 full adders (each 26.4 to 36.5 ps): the structure must change. That is
   synthesis at the grade's clock, with the same script, RTL and rules (registers kept by name,
   same polarity). This goes first, alone, since it changes every later stage.
2. If paths still miss after it: the 36.6 to 39.0 ps by which the capture clock is early on the
   adder and loop paths (the tree), and hold buffers on setup paths (the repair's hold margin at
   FF).
3. Port registers need no change: 8.7 ps is the farthest at any corner, against 50 ps.

Run 1 (record 021) took step 1 and met the clock, so steps 2 and 3 were not needed.
