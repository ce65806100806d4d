Grade rcb-g1000: power, leakage, IR drop and threshold voltages beside the base
================================================================================

How it was run (layouts of record 022 for the grade and of release 1.1 for the base, which the
base flow rebuilds byte for byte; ``make studies-g1000`` repeats the studies):

- Power at TT and IR drop with the locked register file power: the whole sign-offs (grade:
  record 022; base: record 019).
- Power at SS: ``signoff run signoff/study/rcb_g1000_power_ss.toml --only power`` and the same for
  ``rcb_power_ss.toml``, each the design's own configuration with ``[power] corner = "SS"``.
- IR drop with the register files' power scaled to 1.0 GHz (3.0 and 2.0 mW times 1.176, 3.53 and
  2.35 mW): ``signoff run signoff/study/rcb_g1000_ir_scaled.toml --only ir``. The locked limits
  fix the SRAM power, and a locked value can't be set twice, so this configuration does not
  include them; its figure is an estimate and signs nothing off.
- Threshold voltages: ``scripts/vt_mix.tcl`` on each final DEF (``make checks``).

Power on the sign-off's workload (mW)
-------------------------------------

========================  ===========  ===========  ===========  ===========
figure                    base, TT     grade, TT    base, SS     grade, SS
========================  ===========  ===========  ===========  ===========
total                     55.19        61.94        53.27        59.74
register files            44.55        49.44        44.54        49.43
internal                  33.85        39.75        32.67        38.39
switching                 4.53         5.37         3.58         4.24
leakage                   0.804        0.816        1.019        1.101
clock network             2.22         2.45         1.81         1.99
========================  ===========  ===========  ===========  ===========

The workload is the bench's workload run at each design's own period (1.176 and 1.000 ns): the
grade does the same work in 5,223 ns where the base takes 6,128 ns, for 323.5 nJ against
338.2 nJ. Power rises 12% with the clock (17.6% faster), mostly in the register files, whose
Liberty power counts per access. Leakage rises 1.5% at TT and 8.0% at SS, with 21% more SLVT
cells.

Static IR drop, worst point of each rail
----------------------------------------

=========================================  ==============  ==============
case                                       VDD             VSS
=========================================  ==============  ==============
base, locked SRAM power (sign-off)         0.76%, 5.31 mV  0.90%, 6.30 mV
grade, locked SRAM power (sign-off)        1.05%, 7.37 mV  1.16%, 8.14 mV
grade, SRAM power scaled to 1.0 GHz        1.06%, 7.43 mV  1.17%, 8.21 mV
(estimate)
=========================================  ==============  ==============

The worst point of the grade is at the clock buffer of ``u_bank1.u_data_low`` (x 115.2, y 33.5
to 33.8 um) on both rails, against the limit of 2%.

Threshold voltages of the logic cells (``make checks``)
-------------------------------------------------------

========  ================  ================
Vt        base              grade
========  ================  ================
SLVT      1,581 (3.71%)     1,913 (4.39%)
LVT       2,579 (6.05%)     5,799 (13.32%)
RVT       38,468 (90.24%)   35,825 (82.29%)
total     42,628            43,537
========  ================  ================

The grade took its speed from structure (record 021) and from LVT more than SLVT: 3,220 more LVT
cells and 332 more SLVT, against the ceiling of 35% SLVT. Synthesis gave the grade fewer SLVT full
adders (10 against 126) and more LVT ones (75 against 19).
