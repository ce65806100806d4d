Stepping B0 of both designs, and release 1.6
============================================

B0 clocks each port of each register file only in the cycles that use it and carries A1's
function in its RTL (specification, section Stepping B0). Its patch series ``steppings/b0`` sits on
A1's patches in ``build/b0``, and the flow lays it out as the variants ``b0`` and ``g1000_b0`` on
A0's floorplan, grid, pins and spare plan. No flow step and no constraint changed for it: the
tree script already hangs a gated file on its own measured buffer, and that step only acts on a
file behind a gate, so A0's and A1's trees are unchanged. Each design's first layout signed off,
and no second pass was needed.

First layouts
-------------

Synthesis of B0's copy gives 35,540 cells for the base (A1's copy: 35,451) and 35,465 for the
grade (36,028), with 63 clock gates against A1's 51. The tree stage hangs each file's gates on
its own buffer::

  earliest register clock arrival: 254.2 ps
  u_bank0.u_tag.u_ram: clock from clknet_leaf_0_clk, 257.7 ps measured
  u_bank1.u_data_low.u_ram: clock from clknet_leaf_1_clk, 245.1 ps measured

Each design's first whole sign-off, with ``--record``, passed (f99bc70):

  SIGNOFF PASS rcb-b0: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS rcb-g1000-b0: 30 passed; not applicable: antenna, levels, faults, record

The faults item had nothing to judge in these runs, since the two B0 faults entered the
configurations afterwards (4a109ef). The release run below judges them.

B0 against A1
-------------

A1's figures are those of release 1.5's sign-off, checks and paths. The loops and reads come from
``make paths-b0`` and ``make paths-g1000-b0``, the clock figures from ``make checks-b0`` and
``make checks-g1000-b0``, all on the sign-off's database and extraction, and every figure is at
SS unless named otherwise:

==================================  ================  ==================  ===============  ==================
figure                              ``rcb`` A1        ``rcb`` B0          grade A1         grade B0
==================================  ================  ==================  ===============  ==================
power at TT on the workload         55.31 mW          42.35 mW            62.13 mW         47.16 mW
  register files                    44.55 mW          31.72 mW            49.44 mW         34.32 mW
  clock tree                        2.16 mW           2.07 mW             2.50 mW          2.57 mW
  registers                         4.83 mW           4.82 mW             5.64 mW          5.72 mW
  logic                             3.76 mW           3.75 mW             4.55 mW          4.55 mW
  leakage                           0.80 mW           0.81 mW             0.82 mW          0.82 mW
setup (worst, an adder stage)       +81.5 ps          +70.3 ps            +73.0 ps         +75.5 ps
hold at FF                          +4.5 ps           +7.5 ps             +8.5 ps          +5.2 ps
loop into S0                        +197.8 ps         +137.7 ps           +152.6 ps        +149.4 ps
loop back to the heads              +219.3 ps         +127.1 ps           +150.0 ps        +145.5 ps
data read                           +645.9 ps         +614.9 ps           +439.2 ps        +477.7 ps
tag read                            +179.8 ps         +169.9 ps           +182.2 ps        +188.4 ps
gate enables, setup / hold at FF    --                +351.4 / +108.9 ps  --               +293.7 / +102.3 ps
clock insertion / skew              267.9 / 34.3 ps   275.0 / 34.9 ps     264.2 / 36.8 ps  276.6 / 42.6 ps
clock slew at TT                    52.2 ps           44.3 ps             49.0 ps          49.7 ps
IR drop, VDD / VSS                  0.75% / 0.90%     0.53% / 0.61%       0.84% / 1.01%    0.61% / 0.66%
SLVT share of logic cells           3.49%             3.94%               3.37%            5.48%
cells synthesized / placed          35,445 / 43,568   35,534 / 43,517     36,028 / 44,128  35,459 / 43,805
rates (distinct, same, sequential)  1.0, 0.25, 0.483  the same            the same         the same
flush lengths, idle / last credit   206 / 207         206 / 207           206 / 207        206 / 207
mutants, all / control              29/30, 19/20      29/30, 19/20        29/30, 19/20     28/30 [#]_, 19/20
coverage, lines / branches          99.3% / 93.7%     the same            the same         the same
==================================  ================  ==================  ===============  ==================

.. [#] 29/30 in the release run, whose mutant check proved mutant 21 equivalent.

The power goals of 45.0 and 50.9 mW pass with 2.65 and 3.74 mW in hand, 23.4% and 24.1% below A0
and A1. The register files' figure fell by 12.8 and 15.1 mW. The base's 31.72 mW lies close to the
plan's estimate of 31 mW (16 mW locked and 15 mW of access power, from the derivative's duty),
and every other part stayed within 0.1 mW. The cells
synthesized are the sign-off's count of the netlist that it proves. The flush lengths are the
bench run flush_phases' checks, which pass on B0 unchanged.

Figures that lost more than 10 ps
---------------------------------

Four figures of the base lost more than 10 ps against A1, and none of the grade's. Each still
meets its requirement at 1.176 ns with no exception.

* Loop back to the heads, -92.2 ps, and loop into S0, -60.1 ps. The loops' cells are slower. The
  worst path back to the heads has 11 of its 17 cells in RVT and 13 at drive x1, and two full
  adders of the heads' stored count (``_62041_``, ``_62043_``) take 153 ps of its 872 ps of
  cells; A1's has 13 of 20 cells in SLVT and 730 ps of cells. The path into S0 starts with four
  RVT x1 cells that take 250 ps (A1: 13 of 20 cells in SLVT). The launch and capture clocks are
  within 4 ps of A1's. The repair after routing trades the slack of paths that meet for area and
  power down to a margin of 50 ps, so a loop that sits far above that margin keeps the slower cells
  that synthesis and the first repair gave it. B0's netlist is a new synthesis, and the loops'
  cones came out with different cells and sizes. Nothing was changed for it.
* Data read, -31.0 ps. The worst read now ends at bank 0's line buffer after four inverters that
  the repair added on the read data, and 17.7 ps of wire (A1: four cells, 4.8 ps). At +614.9 ps
  it was not traced further.
* Worst setup, an adder stage, -11.2 ps. The launching register (``u_bank1.addend[1][1]``)
  is clocked 13.1 ps later than A1's worst path's, at 258.1 ps, while the capture is the same to
  0.1 ps. It is the tree's spread over the registers, which the files' gates did not change.

The gate enables sit more than 290 ps above setup and 100 ps above hold in both designs, and no
enable has a start point in the allocator or the heads (``make gate-enables-case-b0`` rejects a
wrong gate count, an enable moved onto the grant, a file clocked past its gate and an untimed
enable).

What else was run
-----------------

* ``make bench-b0``: A1's patched bench passes every run on B0. ``make b0-bench-cases`` rejects
  the three wrong gate RTLs, ``make unit`` passes on B0 with its failures those listed for A1, and
  ``make unit-case-b0`` sees the walk read without its clock caught by the bank bench alone.
* ``make checks-b0`` and ``make checks-g1000-b0``: CHECKS PASS, the scan shift through all
  sixteen chains and the four-state simulation on the RTL and the final netlist included.
* ``make handoff-b0``, ``make handoff-g1000-b0``: HANDOFF CHECK PASS, and each LEF and pin order
  equal to A0's (``cmp``). ``make handoff-check-cases-b0`` and ``make
  handoff-check-cases-g1000-b0`` reject the ten bad views of each.
* ``make slice-b0``: SLICE TRIAL PASS. Its model check first failed on 31 ports against the base's
  allowances, every one pessimistic (the worst -19.0 ps at ``ahb_hwdata[1]`` hold), with the most
  optimistic check at +1.26 ps. The B0 allowances of the integration notes now hold them.
* ``make early-b0``, ``make floorplan-check-b0``: pass on the base B0's placed layout.
* ``make formal-b0-forward`` (22.7 s) and ``make formal-b0-forward-case`` (3.3 s): mutant 21 of
  the grade's draw proved equivalent, both bad inputs fail with a trace. ``make formal-b0``
  (2 min 10 s): the EMPTY terms of A1-6 proved redundant with and without the credit rule, and
  ``make formal-b0-case`` (3 min 28 s) fails with a trace at step 268.
* ``signoff run signoff/rcb_b0.toml --only lock,design,bench,faults``: the faults item catches
  both planted gate faults (2 of 2, 176 s).
* ``make gate-enables-case-b0``: the gate check rejects its four bad inputs.
* CI (``.ci/run`` on a clean clone of 0316939 with an empty ``HOME``) passed in 20 min 44 s,
  against 16 min 10 s at release 1.5, and on a clean clone of 67a3362, after the release, in
  23 min 49 s. B0's bench and wrong RTLs, its tag-forward proof and the
  base B0's placement with its early sign-off and floorplan check add about 4.5 min.
* ``make rebuild-compare`` at c7e45ce, which holds every flow change of B0: A0 and A1 of both
  designs and the derivative built from release 1.5 and from that commit, BUILDS SAME, 34 files,
  in 14 min.

Release 1.6
-----------

Release 1.6 is d2d67ba. A clean clone of it with an empty ``build/`` ran ``make signoff
SIGNOFF_FLAGS=--release`` once, with A0's views first and then the two lanes side by side::

  pass  signoff-base  20 min
  pass  signoff-g1000  27 min
  pass  signoff-a1  28 min
  pass  signoff-g1000-a1  31 min
  pass  signoff-l128  27 min
  pass  signoff-g1000-b0  33 min
  pass  signoff-b0  25 min
  SIGNOFF PASS rcb: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS rcb-a1: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS rcb-g1000: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS rcb-g1000-a1: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS rcb-l128: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS rcb-b0: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS rcb-g1000-b0: 32 passed; not applicable: antenna, levels

The run took 107 min and exited 0, against 127 min for five designs in turn at release 1.5. Every
part printed ``CHECKS PASS`` and ``HANDOFF CHECK PASS``, nothing was pending, and every
``record`` item passed 20 of 20. B0's ``faults`` items caught both planted gate faults in each
design, and the ``goals`` items passed at 42.35 and 47.16 mW. The grade B0's mutant check proved
mutant 21 equivalent this time and counted 29 of 30.

The final DEFs of A0, A1 and the derivative equal release 1.5's byte for byte, and B0's equal
those of f99bc70 (sha256 2c0c8eaca727 and ec8afa91127a), so every figure above holds for the
release. In the same clone ``make b0-bench-cases`` (4 s), ``make formal-b0-forward`` (25 s),
``make formal-b0-forward-case`` (5 s), ``make formal-b0`` (116 s), ``make formal-b0-case``
(183 s) and ``make unit-case-b0`` (29 s) passed. The slices, the hand-off bad views and the
rebuild comparison were not run in the clone, since their inputs equal those of the runs above.
