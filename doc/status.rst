==========================================
Orangutan-RCB release status and history
==========================================

The reduction combining buffer ``rcb`` of a GPU processing cluster has four ingress ports that
take bulk reduce-stores from the cluster's cores as 16-byte beats of four FP32 values. Two
accumulation banks add beats to the same address in on-chip lines (three SRAMs each), and a drain
unit sends each combined line to L2 once, as a 256-bit reduction request over a credit link. An
AHB-Lite slave on the fabric clock holds the enable, the flush command and the counters. The block
is one flat ASAP7 layout. Two designs stand side by side, the base ``rcb``, closed at 850 MHz at
the slow corner, and the speed grade ``rcb-g1000``, the same RTL, outline and pins closed at
1.0 GHz. Both carry spare cells in their base layers for metal-only changes, and each comes in
three steppings. A0 is the stepping as laid out. The metal revision A1 ends a flush only once L2
has returned every credit. The all-layer stepping B0 carries A1's function in its RTL and clocks
each register-file port only in the cycles that use it. The derivative ``rcb-l128`` carries A1's
function with 128 lines per bank in twelve register files, on a larger die of its own.

Release 1.8
===========

Release 1.8 lays out both B0 designs again, with their boundary input and output buffers at their
pins, and mends the trial slices' flat timing. A0, A1 and the derivative are unchanged: their final
DEFs, LEFs and pin orders equal release 1.7's byte for byte (``make rebuild-compare`` at ef77734:
34 files the same, B0's two final DEFs changed as intended; runs/ record 034).

* Traced stage by stage in release 1.7's slices, the models' optimism at outputs (up to 4.46 ps
  on the grade B0) came from the slices' flat timing, which read the block's SPEF under its
  instance and lost the couplings at the block pins' nodes. The flat session now grounds them
  first, and a check holds every net at a block pin to both SPEFs' totals. With it, every port of
  every design reads within 1 ps optimistic but ``l2_credit`` of A0 and A1 of the base (+1.15 and
  +1.12 ps), whose input buffer stands 44 um from its pin in layouts that stay as released.
* B0 moves every input and output buffer more than 15 um from its pin to it before repair (86 in
  the base, 90 in the grade). Both B0 slices read at most 0.23 ps optimistic and 0.61 ps
  pessimistic with no allowance.
* Both B0 designs are signed off again with every locked limit and their power goals (42.53 and
  47.15 mW). Their figures against release 1.7's, and the cause of each move beyond 10 ps or 2%,
  are in record 034; every figure meets its limit.

Release 1.8 is commit 7e75c48. One clean clone of it, with an empty ``build/``, ran ``make
signoff SIGNOFF_FLAGS=--release`` and then the seven slices and the views' bad inputs:

* **SIGNOFF PASS** for all seven, rcb (32 passed), rcb-a1 (31), rcb-g1000 (32), rcb-g1000-a1
  (31), rcb-l128 (31), rcb-b0 (32) and rcb-g1000-b0 (32), each with ``CHECKS PASS`` and nothing
  pending, in 103 min with the two lanes side by side. Every ``record`` check passed 20 of 20.
* After each sign-off, the hand-off SDC and SPEF gave its worst setup and hold in every mode and
  corner within 0.001 ps (42 of 42 comparisons).
* The final DEFs, LEFs and pin orders of A0, A1 and the derivative equal release 1.7's byte for
  byte, and so does every sign-off figure of theirs but the RTL simulation's time.
* All seven slices ended in ``SLICE TRIAL PASS``, every model check passing 12,168 checks with no
  allowance but A0's and A1's ``l2_credit``, and the views' bad inputs were rejected.
* CI passed on 7e75c48 in 290 s.

.. figure:: layout_b0_1_8.png
   :alt: Final layout of the base design's stepping B0 of release 1.8
   :width: 420px

   Final layout of the base ``rcb``'s stepping B0 of release 1.8 (the working build of 2573810,
   whose final DEF the release run built again byte for byte), with its clock nets.

Release 1.7
===========

Release 1.7 changes no layout and no RTL. It writes the hand-off views so that they agree with
the sign-off, adds the trial slices of A1 of both designs and of the grade's B0, and brings CI
back to a few minutes. The final DEFs of all seven designs equal release 1.6's byte for byte
(``make rebuild-compare`` at e0f46ee: 50 files the same, runs/ record 033).

* The hand-off SPEF is the sign-off's extraction of the final DEF, so the hand-off SDC and SPEF
  give the sign-off's worst setup and hold in every mode and corner of every design within
  0.001 ps (release 1.6: 4.2 ps short on the base A0, 6.5 ps on the grade).
* The models are written with the router's timer set to time a gate's inputs one by one, as the
  sign-off does. Every boundary path of every design's trial slice reads within 3 ps or 2% (up to
  19.5 ps pessimistic before). The ports that read more than 1 ps optimistic, up to 4.46 ps on
  the grade B0, were taken then for those whose buffers stand away from their pins. Release 1.8
  traced them: at the outputs the slice's flat timing was short of the couplings at the block's
  pins, and only ``l2_credit``'s input wire is the models' own (runs/ record 034).
* The hand-off check compares its slacks with the sign-off's after each sign-off run, and both
  model checks hold the models to 1 ps of optimism with no pessimism listed.
* CI runs its checks in eight groups at once: 5 min 15 s on a clean clone of bf55a74, against
  23 min 49 s at release 1.6.

Release 1.7 is commit bf55a74. One clean clone of it, with an empty ``build/``, ran ``make
signoff SIGNOFF_FLAGS=--release`` and then the seven slices and the views' bad inputs:

* **SIGNOFF PASS** for all seven, rcb (32 passed), rcb-a1 (31), rcb-g1000 (32), rcb-g1000-a1
  (31), rcb-l128 (31), rcb-b0 (32) and rcb-g1000-b0 (32), each with ``CHECKS PASS`` and nothing
  pending, in 108 min with the two lanes side by side. Every ``record`` check passed 20 of 20,
  and the ``faults`` items caught their planted faults. Every figure of the seven reports equals
  release 1.6's, apart from the time of the RTL simulation.
* After each sign-off, the hand-off SDC and SPEF gave its worst setup and hold in every mode and
  corner within 0.001 ps (42 of 42 comparisons), and the router's SPEF was rejected at ``func``
  SS by 4.245 ps.
* The final DEFs of all seven designs equal release 1.6's byte for byte, and so do their LEFs and
  pin orders.
* Then, in the same clone, all seven slices (``make slice``, ``slice-a1``, ``slice-g1000``,
  ``slice-g1000-a1``, ``slice-l128``, ``slice-b0`` and ``slice-g1000-b0``) ended in ``SLICE TRIAL
  PASS``, 10 to 15 min each in three lanes. Each model check passed its 12,168 checks and
  rejected both bad models, and the hold repair added no cell. The views' bad inputs of the base,
  the derivative and both B0 designs were rejected, each at its own item (those of A1 and the
  grade run inside ``make signoff``).

Release 1.6
===========

Release 1.6 holds seven designs. A0 and A1 of the base ``rcb`` and of the speed grade
``rcb-g1000`` are unchanged since release 1.4, the derivative ``rcb-l128`` is unchanged since
release 1.5, and stepping B0 of both designs is released here for the first time. A0, A1 and the
derivative keep their RTL and bench, and their layouts are built again byte for byte (``make
rebuild-compare``). ``make signoff`` signs off all seven, each with its checks and path report, in
two lanes side by side.

Release 1.6 is commit d2d67ba. The release run was made in one clean clone of it with an empty
``build/`` (runs/ record 032, committed as af13424):

* ``make signoff SIGNOFF_FLAGS=--release``: **SIGNOFF PASS** for all seven, rcb (32 passed),
  rcb-a1 (31), rcb-g1000 (32), rcb-g1000-a1 (31), rcb-l128 (31), rcb-b0 (32) and rcb-g1000-b0
  (32), each with ``CHECKS PASS`` and nothing pending, in 107 min with the two lanes side by side.
  Every ``record`` check passed 20 of 20 items, and B0's ``faults`` items caught both planted gate
  faults.
* The final DEFs of A0, A1 and the derivative equal release 1.5's byte for byte, and B0's equal
  those of the first B0 runs, whose rows ``runs/signoff.csv`` holds (f99bc70).
* In the same clone, B0's three wrong RTLs were rejected, and its two proofs with their bad
  inputs and its unit case passed.
* CI (``.ci/run``, that is ``make test``) passed on a clean clone with an empty ``HOME``.

.. figure:: layout_b0.png
   :alt: Final layout of the base design's stepping B0 on the same floorplan
   :width: 420px

   Final layout of the base ``rcb``'s stepping B0 from f99bc70, 147.8 x 98.6 um, with its clock
   nets. B0 keeps A0's floorplan, pins and grid and is laid out again on every layer. The layout
   of A0, from the clean checkout of a22fcaf, is ``layout.png``, and A0's spare clusters are
   marked in ``layout_spares.png``. The grade's pictures are ``layout_g1000.png`` and
   ``layout_spares_g1000.png``.

Stepping B0 of both designs
---------------------------

B0 is an all-layer stepping and a drop-in part for A0 and A1. It has the same top ``rcb``, ports,
pin positions and order, outline, macro placement and supply pins, with its LEF and pin order
equal to A0's byte for byte. Its function is A1's, now in the RTL. In each register-file wrapper
the read and write clocks pass clock gates of their own (``u_read_gate``, ``u_write_gate``),
enabled by the port's own enable, so a file port is clocked only in the cycles that use it
(specification, section Stepping B0). The released sources stay as they are. ``make b0-copy``
applies A1's patches and then ``steppings/b0/`` (RTL, the bank bench's register-file models,
proofs) to a copy in ``build/b0``, and the flow lays it out as the variants ``b0`` and
``g1000_b0`` on A0's floorplan, grid and spare plan. Its sign-off configurations are
``signoff/rcb_b0.toml`` (``rcb-b0``) and ``signoff/rcb_g1000_b0.toml`` (``rcb-g1000-b0``), with
the locked ``signoff/rcb.limits.toml`` and power goals of 45.0 and 50.9 mW. Its views are in
``build/handoff_b0`` and ``build/handoff_g1000_b0``.

Its targets row by row, against A1 of the same design, come from the release's clean clone of
d2d67ba, whose B0 layouts equal those of f99bc70 byte for byte (runs/ record 032). Release 1.8
laid both B0 designs out again; their current figures are in the README's targets table, and
record 034 sets them against release 1.7's (and so 1.6's) row by row:

+------------------------+------------------------+--------------------------------+--------------------------------+---------------------------+
| target                 | limit                  | ``rcb`` B0 (A1)                | ``rcb-g1000`` B0 (A1)          | run                       |
+========================+========================+================================+================================+===========================+
| power on the workload, | at most 45.0 / 50.9 mW | 42.35 mW (55.31), est.         | 47.16 mW (62.13), est.         | sign-off ``goals``        |
| TT                     | (goal)                 |                                |                                |                           |
+------------------------+------------------------+--------------------------------+--------------------------------+---------------------------+
| of which register      | reported               | 31.72 mW (44.55)               | 34.32 mW (49.44)               | sign-off ``power``        |
| files                  |                        |                                |                                |                           |
+------------------------+------------------------+--------------------------------+--------------------------------+---------------------------+
| core clock at SS       | 1.176 / 1.000 ns       | setup +70.3 ps (+81.5)         | setup +75.5 ps (+73.0)         | sign-off                  |
+------------------------+------------------------+--------------------------------+--------------------------------+---------------------------+
| hold at FF             | 0 ps                   | +7.5 ps (+4.5)                 | +5.2 ps (+8.5)                 | sign-off                  |
+------------------------+------------------------+--------------------------------+--------------------------------+---------------------------+
| hazard-and-ready loop  | single cycle, no       | +137.7 ps into S0 (+197.8),    | +149.4 (+152.6), +145.5 ps     | ``make paths-b0``,        |
| at SS                  | exception              | +127.1 ps back to the heads    | (+150.0)                       | ``make                    |
|                        |                        | (+219.3)                       |                                | paths-g1000-b0``          |
+------------------------+------------------------+--------------------------------+--------------------------------+---------------------------+
| SRAM read into S1 at   | single cycle, no       | +614.9 ps data (+645.9),       | +477.7 (+439.2), +188.4 ps     | as above                  |
| SS                     | exception              | +169.9 ps tag (+179.8), est.   | (+182.2), est.                 |                           |
+------------------------+------------------------+--------------------------------+--------------------------------+---------------------------+
| register-file clock    | setup at SS and hold   | 12 gates, worst +351.4 ps      | 12 gates, +293.7 ps, +102.3    | as above                  |
| gate enables           | at FF met; no gate in  | setup, +108.9 ps hold; every   | ps; the same                   |                           |
|                        | either loop            | start point in its own bank    |                                |                           |
+------------------------+------------------------+--------------------------------+--------------------------------+---------------------------+
| clock insertion delay  | at most 350 ps         | 275.0 ps (267.9)               | 276.6 ps (264.2)               | ``make checks-b0``,       |
| at SS                  |                        |                                |                                | ``make                    |
|                        |                        |                                |                                | checks-g1000-b0``         |
+------------------------+------------------------+--------------------------------+--------------------------------+---------------------------+
| clock skew at SS,      | at most 80 ps          | 34.9 ps (34.3), est.           | 42.6 ps (36.8), est.           | as above                  |
| register-file pins     |                        |                                |                                |                           |
| included               |                        |                                |                                |                           |
+------------------------+------------------------+--------------------------------+--------------------------------+---------------------------+
| clock slew at TT       | at most 60 ps          | 44.3 ps (52.2)                 | 49.7 ps (49.0)                 | sign-off ``clocks``       |
+------------------------+------------------------+--------------------------------+--------------------------------+---------------------------+
| static IR drop, VDD /  | at most 2%             | 0.53% / 0.61% (0.75% / 0.90%), | 0.61% / 0.66% (0.84% / 1.01%), | sign-off ``ir``           |
| VSS                    |                        | est.                           | est.                           |                           |
+------------------------+------------------------+--------------------------------+--------------------------------+---------------------------+
| SLVT share             | at most 35% of cells   | 3.9% of 43,517 (3.5% of        | 5.5% of 43,805 (3.4% of        | ``make checks-b0``,       |
|                        |                        | 43,568)                        | 44,128)                        | ``make                    |
|                        |                        |                                |                                | checks-g1000-b0``         |
+------------------------+------------------------+--------------------------------+--------------------------------+---------------------------+
| cells                  | about 48,000 placed    | 35,534 synthesized, 43,517     | 35,459, 43,805 (36,028,        | sign-off                  |
|                        |                        | placed (35,445, 43,568)        | 44,128)                        |                           |
+------------------------+------------------------+--------------------------------+--------------------------------+---------------------------+
| distinct-entry,        | 1, at least 1/7,       | 1.0, 0.25, 0.483 (the same)    | the same                       | sign-off bench            |
| same-entry, sequential | reported               |                                |                                |                           |
| rates                  |                        |                                |                                |                           |
+------------------------+------------------------+--------------------------------+--------------------------------+---------------------------+
| flush lengths seen by  | A1's, asserted exactly | idle 206, last credit back at  | the same                       | bench flush_phases,       |
| software               |                        | the walk's end 207 cycles (the |                                | flush_credits             |
|                        |                        | same)                          |                                |                           |
+------------------------+------------------------+--------------------------------+--------------------------------+---------------------------+
| mutants                | 85% and 70%            | 29 of 30, 19 of 20 (the same)  | 29 of 30, 19 of 20 (the same); | sign-off                  |
|                        |                        |                                | 28 of 30 in its first run      |                           |
+------------------------+------------------------+--------------------------------+--------------------------------+---------------------------+
| coverage               | 90% lines and branches | 99.3% lines, 93.7% branches    | the same                       | sign-off                  |
|                        |                        | (the same)                     |                                |                           |
+------------------------+------------------------+--------------------------------+--------------------------------+---------------------------+
| outline, pins, pin     | A0's                   | equal (sign-off ``frozen``;    | the same                       | sign-off, ``make          |
| order                  |                        | LEF and pin order equal to     |                                | handoff-b0``, ``make      |
|                        |                        | A0's byte for byte)            |                                | handoff-g1000-b0``        |
+------------------------+------------------------+--------------------------------+--------------------------------+---------------------------+
| hand-off views         | as A0's, checked       | ``HANDOFF CHECK PASS``; ten    | the same                       | ``make handoff-b0``,      |
|                        |                        | bad views rejected             |                                | ``make                    |
|                        |                        |                                |                                | handoff-check-cases-b0``, |
|                        |                        |                                |                                | and the grade's           |
+------------------------+------------------------+--------------------------------+--------------------------------+---------------------------+
| trial slice            | every pin reached,     | 1,097 pins, 26 of 26 straps,   | \-                             | ``make slice-b0``         |
|                        | straps on the pins,    | +27.4 ps worst flat hold at    |                                |                           |
|                        | flat hold positive     | FF; models within the notes'   |                                |                           |
|                        |                        | pessimism list                 |                                |                           |
+------------------------+------------------------+--------------------------------+--------------------------------+---------------------------+
| scan, four-state start | every chain flushed;   | 16 chains; pass on RTL and     | the same                       | ``make checks-b0``,       |
|                        | no control output      | netlist                        |                                | ``make                    |
|                        | unknown after reset    |                                |                                | checks-g1000-b0``         |
+------------------------+------------------------+--------------------------------+--------------------------------+---------------------------+

Figures marked est. rest on the register files' typical-only Liberty or stated power. A1's
figures are those of release 1.5's clean clone, whose A1 layouts release 1.6 built again byte for
byte.

Closed for B0 in release 1.6 (runs/ record 032):

* Power is 23.4% below A0 and A1 on the base and 24.1% on the grade, and both goals were met at
  the first layout of each design. The register files' power fell by 12.8 and 15.1 mW, and every other part moved by
  0.1 mW at most.
* The twelve gates of each design, their enables and the scan argument for tying their test
  enable low are in the specification. ``make paths-b0`` and ``make paths-g1000-b0`` show every
  gate enable starting at registers of its own bank, none in either loop (design review B1).
* The grade's power goal is 50.9 mW, 18.1% below A0 (design review B2).
* Design review A1-6: the line-buffer and drain terms of EMPTY are proved redundant on B0's RTL
  by ``make formal-b0`` (abc pdr, the whole core in the model), both under the link's credit rule
  and with the credit input free, and B0 keeps them (specification, section The EMPTY terms).
  The bad input that drops the credit rule does not fail, against what design review B3
  expected. The bad input that fails judges every cycle of EMPTY, settled or not (``make
  formal-b0-case``).
* Wrong RTLs aimed at the gates (a write gate a cycle late, a data read gate without the flush
  walk, a tag write gate without the initialization) each fail a bench run (``make
  b0-bench-cases``, in CI), and two of them are ``[[fault]]`` entries of both configurations.
  The bank unit bench runs on B0 with register-file models that read X after a cycle without a
  clock edge (``make unit``, ``make unit-case-b0``).
* Mutant 21, which the grade B0's first sign-off counted as a survivor, is proved equivalent on
  B0's RTL by ``make formal-b0-forward`` (abc pdr, in CI), whose two bad inputs fail (design
  review B4). The release run's own proof settled it too.
* CI runs B0's bench and wrong RTLs and the base B0's placement with its early sign-off and
  floorplan check. CI took 20 min 44 s on a clean clone of 0316939 and 23 min 49 s on one of
  67a3362, against 16 min 10 s at release 1.5.

Open for B0:

* The base's loops lost 60 and 92 ps against A1 (and the data read 31 ps, the worst setup
  11 ps), since the new synthesis and the repair left slower cells on them. Each still meets its
  requirement, and nothing was changed for it (record 032). The grade lost no figure by more
  than 10 ps.
* Closed in release 1.7 (runs/ record 033): the base B0's timing models read up to 19.0 ps more
  pessimistic than flat timing, and the grade's views had no slice. Release 1.7's models read
  within 3 ps or 2% on every boundary path, and ``make slice-g1000-b0`` builds the grade's slice.
* Closed in release 1.8 (runs/ record 034): release 1.7's B0 models read up to 1.66 ps (base)
  and 4.46 ps (grade) optimistic on hold at some ports. B0 now places its boundary buffers at
  their pins, the slice's flat timing keeps the couplings at the block's pins, and both B0 slices
  read at most 0.23 ps optimistic with no allowance.
* Mutants 22 and 97 survive, as on A0 and A1, and no input can show them.
* The bank bench's register-file models are stricter than the macro (a read word lasts one
  cycle) and caught nothing that the macro's model missed in four wrong read gates, only earlier
  and as X.
* With the initialization unclocked, the four-state bench fails at power-up on unknown outputs
  before any core reset, so that wrong RTL never reaches the core-reset check itself.

Derivative rcb-l128, as in release 1.5
--------------------------------------

``rcb-l128`` is the function of A1 with 128 lines per bank. The index is address bits 12:6 and
the tag bits 35:13, and each bank holds its lines in pairs of register files (lines 0 to 63 and
64 to 127), twelve files in all (specification, section Derivative rcb-l128). Ports, pin order
per edge, clocks, modes, port budgets, latencies, rates and registers are those of ``rcb``. An
idle flush takes 398 cycles where ``rcb`` takes 206. The released sources stay as they are.
``make l128-copy`` applies A1's patches and then the series in ``derivatives/l128/`` (RTL,
register-file models, reference model, bench, protocol models, unit benches, four-state benches,
flow settings, formal check) to a copy in ``build/l128``, and the flow takes it as the variant
``l128`` with its own outline, floorplan, pins, constraints and views (``flow/config_l128.mk``,
``flow/outline_l128.mk``, ``constraints/rcb_l128_*.sdc``, ``handoff/rcb_l128_pins.txt``). The top
and every view name come from the flow variable ``RCB_TOP``, which defaults to ``rcb``. Its
sign-off configuration is ``signoff/rcb_l128.toml`` with the locked
``signoff/rcb_l128.limits.toml``, whose outline goal holds the die of the RTL freeze.

Its RTL has been frozen since 58e11ff. The closing layout (bcb3a7e) keeps that RTL, outline,
floorplan and pins, with the register files' clock buffers on measured nets and the far input
buffers at their pins (runs/ record 031). Its targets, row by row, come from release 1.5's clean
clone of 9426f44 (marked release) or from the run named:

+--------------------------+--------------------------+--------------------------------------+-----------------------------+
| target                   | limit                    | ``rcb-l128``                         | run                         |
+==========================+==========================+======================================+=============================+
| core clock at SS         | 1.176 ns                 | setup +77.0 ps                       | sign-off, release           |
+--------------------------+--------------------------+--------------------------------------+-----------------------------+
| hold at FF               | 0 ps                     | +8.1 ps                              | sign-off, release           |
+--------------------------+--------------------------+--------------------------------------+-----------------------------+
| hazard-and-ready loop at | single cycle, no         | +150.7 ps into S0, +137.9 ps back to | ``make paths-l128``,        |
| SS                       | exception                | the heads                            | release                     |
+--------------------------+--------------------------+--------------------------------------+-----------------------------+
| SRAM read into S1 at SS  | single cycle, no         | +510.6 ps data, +170.5 ps tag, est.  | ``make paths-l128``,        |
|                          | exception                |                                      | release                     |
+--------------------------+--------------------------+--------------------------------------+-----------------------------+
| clock insertion delay at | at most 350 ps           | 278.6 ps                             | ``make checks-l128``,       |
| SS                       |                          |                                      | release                     |
+--------------------------+--------------------------+--------------------------------------+-----------------------------+
| clock skew at SS,        | at most 80 ps            | 37.2 ps, est. (files at 241.4 to     | ``make checks-l128``,       |
| register-file clock pins |                          | 254.6 ps, registers at 244.3 to      | release                     |
| included                 |                          | 278.6 ps)                            |                             |
+--------------------------+--------------------------+--------------------------------------+-----------------------------+
| clock slew at TT         | at most 60 ps            | 40.9 ps                              | sign-off ``clocks``,        |
|                          |                          |                                      | release                     |
+--------------------------+--------------------------+--------------------------------------+-----------------------------+
| SLVT share               | at most 35% of cells     | 2.2% of 45,048                       | ``make checks-l128``,       |
|                          |                          |                                      | release                     |
+--------------------------+--------------------------+--------------------------------------+-----------------------------+
| static IR drop, VDD /    | at most 2%               | 0.66% / 0.64%, est.                  | sign-off ``ir``, release    |
| VSS                      |                          |                                      |                             |
+--------------------------+--------------------------+--------------------------------------+-----------------------------+
| power on the workload,   | reported                 | 59.62 mW, of which register files    | sign-off ``power``,         |
| TT                       |                          | 48.22 mW, est.; leakage 1.57 mW      | release                     |
+--------------------------+--------------------------+--------------------------------------+-----------------------------+
| die area (locked goal)   | 17,759.2 to 17,759.6 um2 | 17,759.42 um2, 163.215 x 108.810 um  | sign-off ``goals``,         |
|                          |                          |                                      | release                     |
+--------------------------+--------------------------+--------------------------------------+-----------------------------+
| utilization              | 54% at the RTL freeze,   | 54.12% at the freeze; 59.65% placed  | ``make outline-l128``,      |
|                          | every flop at scan area  |                                      | 58e11ff; sign-off,          |
|                          |                          |                                      | release                     |
+--------------------------+--------------------------+--------------------------------------+-----------------------------+
| cells                    | 92,000 at most; planned  | 36,281 synthesized, 45,048 placed    | sign-off, release           |
|                          | 36,000 synthesized,      |                                      |                             |
|                          | 46,000 placed            |                                      |                             |
+--------------------------+--------------------------+--------------------------------------+-----------------------------+
| distinct-entry rate per  | 1 beat per cycle         | 1.0                                  | sign-off bench, release     |
| bank (4 lanes)           |                          |                                      |                             |
+--------------------------+--------------------------+--------------------------------------+-----------------------------+
| same-entry rate          | at least 1/7             | 0.25                                 | sign-off bench, release     |
+--------------------------+--------------------------+--------------------------------------+-----------------------------+
| sequential evicting rate | reported                 | 0.483                                | sign-off bench, release     |
| per bank                 |                          |                                      |                             |
+--------------------------+--------------------------+--------------------------------------+-----------------------------+
| mutants                  | 85% and 70%              | 28 of 30 (one more proved            | sign-off, release           |
|                          |                          | equivalent), 19 of 20                |                             |
+--------------------------+--------------------------+--------------------------------------+-----------------------------+
| coverage                 | 90% lines and branches   | 99.3% lines, 93.8% branches          | sign-off, release           |
+--------------------------+--------------------------+--------------------------------------+-----------------------------+
| flush lengths seen by    | the specification's,     | idle 398, lines at 0 and 127 399,    | bench flush_phases,         |
| software                 | asserted exactly         | one or two credits held 400, three   | flush_credits, release      |
|                          |                          | held 426, lines behind held credits  |                             |
|                          |                          | 446, first after a core reset 436    |                             |
|                          |                          | cycles                               |                             |
+--------------------------+--------------------------+--------------------------------------+-----------------------------+
| pins in a cluster slice  | placed unchanged, every  | 1,097 pins and both supplies, global | ``make slice-l128``,        |
|                          | pin reached              | route overflow 0, no violation       | bcb3a7e                     |
+--------------------------+--------------------------+--------------------------------------+-----------------------------+
| supply straps in a       | land on the M9 pins      | 30 of 30                             | as above                    |
| cluster slice            |                          |                                      |                             |
+--------------------------+--------------------------+--------------------------------------+-----------------------------+
| flat hold at FF in a     | positive at every        | +28.5 ps worst (``ahb_hresp``),      | as above                    |
| cluster slice            | boundary path            | 1,014 paths a mode                   |                             |
+--------------------------+--------------------------+--------------------------------------+-----------------------------+
| hand-off views           | as ``rcb``'s, checked    | ``HANDOFF CHECK PASS`` on            | ``make handoff-l128``,      |
|                          |                          | ``rcb_l128.*``; ten bad views        | release; ``make             |
|                          |                          | rejected                             | handoff-check-cases-l128``, |
|                          |                          |                                      | bcb3a7e                     |
+--------------------------+--------------------------+--------------------------------------+-----------------------------+
| signal layers, DRC, LVS  | M1 to M7; no class       | pass                                 | sign-off, release           |
|                          | beyond a stock block's   |                                      |                             |
+--------------------------+--------------------------+--------------------------------------+-----------------------------+

Figures marked est. rest on the register files' typical-only Liberty or stated power, as in
``rcb``.

Closed for the derivative in release 1.5 (runs/ record 031):

* The outline goal of its locked limits passes on the closing layout, with no pin, row, site or
  macro moved.
* Its file clocks (design review L6): the tree script measured that the files' gates add 19 to
  38 ps that its pick of a net left out, and the west tag column had no early net in reach. Each
  gated file now tries the six best-estimated nets within 80 um and keeps the one that measured
  best. Skew over every sink went from 76.3 to 37.2 ps and insertion from 319.2 to 278.6 ps. The
  tag read gained 53.9 ps (+170.5, against ``rcb``'s +180.0) and the data read 37.1 ps.
* Mutant 21 is proved equivalent by ``make formal-l128`` (abc pdr, in CI), with the allocator and
  both banks in the model and the register files' data free (design review L9).
* Wrong RTLs aimed at the reset checks, an initialization that resumes after a core reset and a
  walk that goes on through one, each fail run core_reset (``make l128-bench-cases``, in CI;
  design review L10), and the configuration's two ``[[fault]]`` entries plant them for the
  sign-off's ``faults`` item.
* The message model with both banks on both files finishes with a symmetry reduction (``make
  model-l128-full``: 14,992,588 states, 359 s), and the pipeline model has the tag
  initialization, with four wrong models that fail it (``make model-l128-case``).
* ``[[rebuilt]]`` entries hold the pin order and the spare map.
* The hand-off views pass with ``HANDOFF CHECK PASS`` and their bad views are rejected. The
  integration notes have a section Derivative rcb-l128, and the trial slice passes (``make
  slice-l128``: ``SLICE TRIAL PASS``, its model check holding the models to the notes'
  pessimism list). Input buffers more than 15 um from their pins now stand at them, so the
  timing models no longer read ``l2_credit``'s hold 4.9 ps optimistic (design review L11).
* ``make signoff`` signs off the derivative too, and A0 and A1 of both designs still build byte
  for byte (``make rebuild-compare`` at 1b22d13: 26 files the same).

Open for the derivative:

* Mutants 22 and 97 survive as on ``rcb``, and the sign-off's own proof does not settle mutant
  21, which counts as a survivor in its tally (28 of 30).
* The walk fault is caught first by the resets during a short flush in the same run. The walk
  check alone catches it only with those left out.
* The loops read 50 to 80 ps below ``rcb``'s and move by up to 30 ps from one tree to the next
  with the repairs that follow. They are not traced further.
* Closed in release 1.7 (runs/ record 033): the timing models read up to 19.5 ps more
  pessimistic than flat timing on some AHB and ingress ports. They now read within 3 ps or 2%
  with no pessimism listed, and since release 1.8 at most 0.37 ps optimistic with no allowance
  (runs/ record 034).
* The two-port pipeline models take 188 and 193 s of their 300 s limit.

.. figure:: layout_l128.png
   :alt: Final layout of the derivative rcb-l128: twelve register files in six columns of two on the south edge
   :width: 420px

   The derivative's closing layout (bcb3a7e), 163.2 x 108.8 um, twelve register files in six
   columns of two on the south edge.

.. figure:: slice_l128.png
   :alt: Trial slice of the derivative with its neighbours and the parent's M9 straps
   :width: 420px

   The derivative's trial slice, built from its hand-off views.

A0 and A1 of both designs, as in release 1.4
--------------------------------------------

Release 1.4 holds A0 and A1 of both designs. A0 is release 1.3's stepping, unchanged, with the
same RTL, bench and flow, and a layout that is built again byte for byte. A1 is its first metal
revision. A flush now ends only once L2 has returned every credit, so flush busy falling tells
software that L2 has applied every line (specification, section Metal revision A1). A1 is made
on each design's routed A0 layout by a scripted metal-only change of four spare cells, and is
signed off on its own configuration with the same locked limits (``signoff/rcb_a1.toml``,
``signoff/rcb_g1000_a1.toml``). Its RTL, bench, model and unit-bench changes are patches in
``eco/a1/`` that ``make`` applies to a copy in ``build/a1``, so ``tb/`` stays as locked and
``make`` still builds A0. Release 1.4's ``make signoff`` signed off these four, A0 and then A1 of
each design.

Release 1.4 is commit 7f045c2. Every figure of this section comes from one clean clone of it
with an empty ``build/`` (runs/ record 029) unless a row names another run. There A0 is built
again byte for byte and A1's layouts equal those of the first A1 runs (record 028):

* ``make signoff SIGNOFF_FLAGS=--release``: **SIGNOFF PASS** for all four, rcb (32 passed),
  rcb-a1 (31), rcb-g1000 (32) and rcb-g1000-a1 (31), each with ``CHECKS PASS`` and nothing
  pending, in 101 min. The A1 rows in ``runs/signoff.csv`` come from each A1 configuration's
  first run with ``--record`` (record 028), which the release's ``record`` check held to 20 of 20
  items. A1 has no cell added, removed, moved or resized, its base layers, pins, pin order and
  outline are unchanged against A0's routed layout, and it is equivalent to the netlist
  synthesized from the patched copy.
* ``make handoff-a1``, ``make handoff-g1000-a1``: ``HANDOFF CHECK PASS`` for each, every bad view
  rejected, LEF and pin order equal to A0's byte for byte, and 10 GDS layers that differ from
  A0's (M2 to M6, V1 to V5), none of them a base layer.
* A1's bad inputs all fail. Equivalence rejects the patch with one literal changed and the
  compare of ``credits[2]`` alone (``make a1-equiv-cases``). The patched bench fails on A0's RTL
  at its new checks (``make a1-bench-on-a0``, in CI). A0's message model fails A1's new assertion
  (``make model-a1-case``). A moved cell fails the GDS layer check on 16 base layers (``make
  gds-layers-case``).
* ``make unit`` (new, in CI) runs every unit bench on A0 and A1, 274 runs, passing with 6 listed
  misses that lie in the benches (design review A1-8).

A1 beside A0, from the clean clone of 7f045c2 (runs/ records 028 and 029):

+----------------------+------------------+------------------+-----------------+-----------------+----------------+
| figure               | base A0          | base A1          | grade A0        | grade A1        | run            |
+======================+==================+==================+=================+=================+================+
| setup at SS          | +81.5 ps         | +81.5 ps         | +73.0 ps        | +73.0 ps        | sign-off       |
+----------------------+------------------+------------------+-----------------+-----------------+----------------+
| hold at FF           | +4.5 ps          | +4.5 ps          | +8.2 ps         | +8.5 ps         | sign-off       |
+----------------------+------------------+------------------+-----------------+-----------------+----------------+
| loop into S0 / back  | +197.8 / +219.3  | +197.8 / +219.3  | +152.6 / +150.0 | +152.6 / +150.0 | ``make paths`` |
| to the heads at SS   | ps               | ps               | ps              | ps              |                |
+----------------------+------------------+------------------+-----------------+-----------------+----------------+
| new logic at SS      | \-               | +430.8 / +104.3  | \-              | +247.9 / +108.6 | ``make         |
| (setup) / FF (hold)  |                  | ps               |                 | ps              | a1-paths``     |
+----------------------+------------------+------------------+-----------------+-----------------+----------------+
| nets rerouted; cells | \-               | 10; 0, 0, 0      | \-              | 10; 0, 0, 0     | sign-off       |
| added, removed,      |                  |                  |                 |                 | ``frozen``     |
| moved                |                  |                  |                 |                 |                |
+----------------------+------------------+------------------+-----------------+-----------------+----------------+
| clock insertion /    | 267.9 / 34.3 ps  | 267.9 / 34.3 ps  | 264.2 / 36.7 ps | 264.2 / 36.8 ps | ``make         |
| skew at SS           |                  |                  |                 |                 | checks``       |
+----------------------+------------------+------------------+-----------------+-----------------+----------------+
| IR drop, worst rail  | 0.90%, est.      | 0.90%, est.      | 1.01%, est.     | 1.01%, est.     | sign-off       |
+----------------------+------------------+------------------+-----------------+-----------------+----------------+
| power on the         | 55.31 mW         | 55.31 mW         | 62.12 mW        | 62.13 mW        | sign-off       |
| workload, TT         |                  |                  |                 |                 |                |
+----------------------+------------------+------------------+-----------------+-----------------+----------------+
| mutants, all /       | 29/30, 19/20     | 29/30, 19/20     | 29/30, 19/20    | 29/30, 19/20    | sign-off       |
| control              | (28/30 in 1.3)   |                  |                 |                 |                |
+----------------------+------------------+------------------+-----------------+-----------------+----------------+
| flush of an idle     | 206 / 206 cycles | 206 / 207 cycles | the same        | the same        | bench          |
| block / lines at     |                  |                  |                 |                 | flush_phases   |
| index 0 and 63       |                  |                  |                 |                 |                |
+----------------------+------------------+------------------+-----------------+-----------------+----------------+

No A1 figure lost 10 ps or 2% against A0. Release 1.3's base sign-off counted mutant 21 as a
survivor because the check's own proof was stopped by its 15 s CPU limit (record 028). All four
sign-offs of this release proved it equivalent.

A0 of both designs, as signed off in release 1.3 (a22fcaf) and rebuilt unchanged:

+----------------------+--------------------+----------------------------+----------------------------+----------------------------+
| target               | limit, base /      | base ``rcb`` A0, 1.3 (1.2) | grade ``rcb-g1000`` A0,    | run                        |
|                      | grade              |                            | 1.3 (1.2)                  |                            |
+======================+====================+============================+============================+============================+
| core clock at SS     | 1.176 ns / 1.000   | setup +81.5 ps (+74.5)     | setup +73.0 ps (+66.7)     | sign-off, a22fcaf          |
| (0.63 V, 100 C)      | ns                 |                            |                            |                            |
+----------------------+--------------------+----------------------------+----------------------------+----------------------------+
| hold at FF           | 0 ps               | +4.5 ps (+8.9)             | +8.2 ps (+8.9)             | sign-off, a22fcaf          |
+----------------------+--------------------+----------------------------+----------------------------+----------------------------+
| hazard-and-ready     | single cycle, no   | +197.8 ps into S0, +219.3  | +152.6, +150.0 ps (+129.8, | ``make paths``,            |
| loop, routed at SS   | exception          | ps back to the heads       | +130.3)                    | ``make                     |
|                      |                    | (+177.1, +162.9)           |                            | paths-g1000``,             |
|                      |                    |                            |                            | a22fcaf                    |
+----------------------+--------------------+----------------------------+----------------------------+----------------------------+
| SRAM read into the   | single cycle, no   | +645.9 ps data, +180.0 ps  | +439.9, +182.1 ps, est.    | as above                   |
| forward select,      | exception          | tag, est. (+621.7, +211.2) | (+446.4, +188.6)           |                            |
| routed at SS         |                    |                            |                            |                            |
+----------------------+--------------------+----------------------------+----------------------------+----------------------------+
| port paths at SS,    | the budgets        | +191.1 / +274.0 ps (+156.4 | +87.3 / +143.8 ps (+78.0 / | as above                   |
| input / output       |                    | / +268.5)                  | +134.1)                    |                            |
+----------------------+--------------------+----------------------------+----------------------------+----------------------------+
| distinct-entry rate  | 1 beat per cycle   | 1.0 (1.0)                  | 1.0 (1.0)                  | sign-off bench,            |
| per bank (4 lanes)   |                    |                            |                            | a22fcaf                    |
+----------------------+--------------------+----------------------------+----------------------------+----------------------------+
| same-entry rate      | at least 1/7       | 0.25 (0.25)                | 0.25 (0.25)                | sign-off bench,            |
|                      |                    |                            |                            | a22fcaf                    |
+----------------------+--------------------+----------------------------+----------------------------+----------------------------+
| sequential evicting  | reported           | 0.483 (0.483)              | 0.483 (0.483)              | sign-off bench,            |
| rate per bank        |                    |                            |                            | a22fcaf                    |
+----------------------+--------------------+----------------------------+----------------------------+----------------------------+
| crossing runs at an  | the grade: 1.002   | \-                         | 7 of 7 pass (7 of 7)       | ``make                     |
| offset period        | ns                 |                            |                            | bench-g1000-offset``,      |
|                      |                    |                            |                            | a22fcaf                    |
+----------------------+--------------------+----------------------------+----------------------------+----------------------------+
| clock insertion      | at most 350 ps     | 267.9 ps; 263.6 without    | 264.2 ps; 261.9 without    | ``make checks``,           |
| delay at SS          |                    | the spare flops (270.2)    | (258.9)                    | a22fcaf                    |
+----------------------+--------------------+----------------------------+----------------------------+----------------------------+
| clock skew at SS,    | at most 80 ps      | 34.3 ps; 29.9 without the  | 36.7 ps; 34.4 without,     | ``make checks``,           |
| SRAM clock pins      |                    | spare flops, est. (48.2)   | est. (37.3)                | a22fcaf                    |
| included             |                    |                            |                            |                            |
+----------------------+--------------------+----------------------------+----------------------------+----------------------------+
| clock slew at TT     | at most 60 ps      | 52.2 ps at a spare flop    | 49.0 ps at a spare flop    | sign-off ``clocks``,       |
|                      |                    | (26.3)                     | (32.6)                     | a22fcaf                    |
+----------------------+--------------------+----------------------------+----------------------------+----------------------------+
| port registers from  | 5% of the period:  | 9.8 ps (8.7)               | 9.8 ps (10.1)              | sign-off ``clocks``,       |
| the mean clock       | 58.8 / 50 ps       |                            |                            | a22fcaf                    |
| arrival              |                    |                            |                            |                            |
+----------------------+--------------------+----------------------------+----------------------------+----------------------------+
| SLVT share           | at most 35% of     | 3.5% of 43,568 (3.7% of    | 3.4% of 44,128 (4.4% of    | ``make checks``,           |
|                      | cells              | 42,628)                    | 43,537)                    | a22fcaf                    |
+----------------------+--------------------+----------------------------+----------------------------+----------------------------+
| static IR drop per   | at most 2%         | 0.90% worst rail, est.     | 1.01%, est. (1.16%); 1.05% | sign-off and study,        |
| rail                 |                    | (0.90%)                    | with the SRAM power scaled | a22fcaf                    |
|                      |                    |                            | (1.17%)                    |                            |
+----------------------+--------------------+----------------------------+----------------------------+----------------------------+
| power on the         | reported           | 55.31 mW, leakage 0.802 mW | 62.12 mW, leakage 0.816 mW | sign-off, a22fcaf          |
| workload, TT         |                    | (55.19, 0.804)             | (61.94, 0.816)             |                            |
+----------------------+--------------------+----------------------------+----------------------------+----------------------------+
| leakage at SS        | reported           | 1.002 mW (1.019)           | 1.107 mW (1.101)           | ``make                     |
|                      |                    |                            |                            | studies-g1000``,           |
|                      |                    |                            |                            | a22fcaf                    |
+----------------------+--------------------+----------------------------+----------------------------+----------------------------+
| die area (locked     | 14,568.0 to        | 14,568.15 um2              | 14,568.15 um2              | sign-off goals,            |
| goal)                | 14,568.4 um2       |                            |                            | a22fcaf                    |
+----------------------+--------------------+----------------------------+----------------------------+----------------------------+
| outline, pins and    | release 1.2's      | equal (sign-off            | equal (sign-off            | sign-off, ``make           |
| pin order            |                    | ``frozen``; a moved pin is | ``frozen``; LEF byte for   | frozen-pin-case``,         |
|                      |                    | rejected)                  | byte the base's)           | ``make                     |
|                      |                    |                            |                            | handoff-g1000``,           |
|                      |                    |                            |                            | a22fcaf                    |
+----------------------+--------------------+----------------------------+----------------------------+----------------------------+
| spare cells          | 50 to 55 clusters, | 54 clusters, 864 cells     | 54, 864 (1.96%), 18.1 um   | ``make spares``,           |
|                      | 1% to 3% of cells, | (1.98%), worst reach 17.7  |                            | spare check of the         |
|                      | every row point    | um                         |                            | final layouts,             |
|                      | within 20 um of    |                            |                            | a22fcaf                    |
|                      | each kind          |                            |                            |                            |
+----------------------+--------------------+----------------------------+----------------------------+----------------------------+
| metal-only change    | SIGNOFF PASS,      | SIGNOFF PASS; 14 nets      | SIGNOFF PASS; 13 nets      | ``make                     |
|                      | nothing pending,   | rerouted; setup +81.5 ps,  | rerouted; setup +72.5 ps   | signoff-eco-trial``,       |
|                      | no cell added,     | hold +4.5 ps, as at its    | (start +73.0), hold +8.2   | ``make                     |
|                      | removed or moved   | start                      | ps                         | signoff-eco-trial-g1000``, |
|                      |                    |                            |                            | a22fcaf                    |
+----------------------+--------------------+----------------------------+----------------------------+----------------------------+
| signal layers        | M1 to M7           | no signal above M7         | no signal above M7         | sign-off routing,          |
|                      |                    |                            |                            | a22fcaf                    |
+----------------------+--------------------+----------------------------+----------------------------+----------------------------+
| DRC, LVS             | no class beyond a  | pass (36 of 150 windows    | pass (36 of 150 windows    | sign-off, a22fcaf          |
|                      | stock block's      | drawn)                     | drawn)                     |                            |
+----------------------+--------------------+----------------------------+----------------------------+----------------------------+
| scan                 | full scan, 16      | 16 chains flushed in the   | the same                   | ``make checks``,           |
|                      | chains             | final netlist; 108 spare   |                            | a22fcaf                    |
|                      |                    | flops off them             |                            |                            |
+----------------------+--------------------+----------------------------+----------------------------+----------------------------+
| mutants              | 85% and 70%        | 28 of 30, 19 of 20 (29 of  | 29 of 30, 19 of 20 (the    | sign-off, a22fcaf;         |
|                      |                    | 30, 19 of 20); 29 of 30 in | same)                      | 7f045c2                    |
|                      |                    | release 1.4's run          |                            |                            |
+----------------------+--------------------+----------------------------+----------------------------+----------------------------+
| coverage             | 90% lines and      | 99.3% lines, 93.7%         | 99.3%, 93.7%               | sign-off, a22fcaf          |
|                      | branches           | branches                   |                            |                            |
+----------------------+--------------------+----------------------------+----------------------------+----------------------------+
| cells                | about 48,000       | 35,627 synthesized, 43,568 | 36,071 synthesized, 44,128 | sign-off, a22fcaf          |
|                      | placed (est.)      | placed (42,628)            | placed (43,537)            |                            |
+----------------------+--------------------+----------------------------+----------------------------+----------------------------+
| hold buffers         | reported           | 3,847 (3,569)              | 3,908 (4,076)              | final layouts,             |
|                      |                    |                            |                            | a22fcaf                    |
+----------------------+--------------------+----------------------------+----------------------------+----------------------------+
| hand-off views       | GDS, LEF, Liberty  | all written and checked    | all written and checked    | ``make handoff``,          |
|                      | per corner, pin    |                            |                            | ``make                     |
|                      | order, spare map   |                            |                            | handoff-g1000``,           |
|                      |                    |                            |                            | a22fcaf                    |
+----------------------+--------------------+----------------------------+----------------------------+----------------------------+
| pins in a cluster    | placed unchanged,  | 1,097 pins and both        | the same                   | ``make slice``,            |
| slice                | every pin reached  | supplies, no overflow, no  |                            | ``make                     |
|                      |                    | violation                  |                            | slice-g1000``,             |
|                      |                    |                            |                            | a22fcaf                    |
+----------------------+--------------------+----------------------------+----------------------------+----------------------------+
| supply straps in a   | land on the M9     | 26 of 26                   | 26 of 26                   | as above                   |
| cluster slice        | pins               |                            |                            |                            |
+----------------------+--------------------+----------------------------+----------------------------+----------------------------+
| flat hold at FF in a | positive at every  | +20.6 ps worst (+22.5)     | +24.8 ps worst (+28.85)    | as above                   |
| cluster slice        | boundary path      |                            |                            |                            |
+----------------------+--------------------+----------------------------+----------------------------+----------------------------+

Release 1.2's figures, in parentheses, are those of the clean checkout of c14be8c. Runs/ record
025 traces every figure that lost more than 10 ps of slack or 2%. The largest are the base's tag
read (-31.2 ps, now at bank 1's tag file, clocked later), its hold at the ingress inputs (4.5 ps
at FF, on a 60 um path to a late-clocked FIFO register), the clock slew at the spare flops
(design review S11) and the base's hold buffers (+7.8%, from a wider spread of register clock
arrivals at FF).

.. figure:: slice.png
   :alt: Trial slice: the block with its neighbours' registers at each edge and the parent's M9 straps over it
   :width: 420px

   Trial slice ``rcb_slice``, built from the hand-off views of the clean checkout of 85ebe44,
   174.2 x 127.4 um. The block sits at (12.096, 10.8) with its 2.16 um keep-out, the cores'
   registers north, L2 east, the fabric west, and the parent's M9 straps over the block's supply
   pins.

Release 1.4 closed metal revision A1 of both designs (runs/ records 028 and 029). The
netlist change ORs a full three-bit compare of the credit count into the net that ends the
flush's EMPTY phase, with a NAND2, OR2, NOR2 and inverter of spare cluster c11
(``eco/a1/rcb.eco``, ``eco/a1/rcb_g1000.eco``), and the spare maps mark them used
(``handoff/rcb_a1_spares.csv``, ``handoff/rcb_g1000_a1_spares.csv``, where the maps now carry a
state column). The patched bench adds the run flush_credits and checks at every flush acknowledge
that L2 holds no request of this link. The reference and message models wait for the credits
too, and the message model proves its new assertion in 2,377,796 states. The specification, the
interface document and the integration notes each have a section on A1, and the design review
has the rows A1-1 to A1-8. Release 1.3 (6fdba41) put the spare cells in and proved a metal-only
trial on each design (records 025 to 027).

Open items of A0 and A1:

* The sequential evicting stream runs at 0.48 beats per cycle per bank in both designs, bound by
  the three-entry line buffer and grant rule 5 (specification, section Performance). No
  requirement sets this rate.
* One mutant of thirty and one of twenty in control logic survive in both designs, within the
  limits (three more were proved equivalent by the check). Neither can be shown at the ports.
  One changes the reset value of bank 0's walk index, which every walk start overwrites, and one
  drops a payload bit from the NaN test of a stored operand, which is never a NaN other than
  0x7FFFFFFF (``make formal``). The sign-off's proof leaves the register files out and can't
  settle them (design review, section Mutants).
* A1 makes the EMPTY condition's line-buffer and drain terms look redundant. Hand-placed mutants
  that drop either fail no bench run, and the sign-off's draw picked neither. It is not proved
  (design review A1-6).
* Six unit bench runs fail for reasons in the benches, not the design, and are listed in
  ``tests/unit_misses.txt`` (design review A1-8).
* DRC is judged on 36 of the die's 150 windows, as the sign-off command draws them.
* Closed in release 1.7 (runs/ record 033): the timing models read more pessimistic than flat
  timing on some ports, up to 16.1 ps of hold on the base and 19.3 ps on the grade. The cause was
  the router's timer, which wrote the models taking a gate's inputs that carry one signal as
  switching together; the models are now written with it set to take them one by one, and read
  within 3 ps or 2% on every boundary path with no pessimism listed.
* Closed in release 1.7 (runs/ record 033): the hand-off constraints read less setup at SS than
  the sign-off, by 4.2 ps on the base and 6.5 ps on the grade. The hand-off SPEF was the router's
  own extraction; it is now the sign-off's, and the two agree within 0.001 ps.
* Closed in release 1.8 (runs/ record 034): release 1.7's models read more than 1 ps optimistic
  at ``ahb_hrdata[2]`` of the base and at two L2 outputs of the grade. That came from the
  slice's flat timing, which lost the couplings at the block's pins, not from the models. What
  remains is ``l2_credit`` of the base, +1.15 ps (A1 +1.12 ps) on hold at SS, whose input buffer
  stands 44 um from its pin; the layouts stay as released and the slice check allows it at its
  figure.
* A tree builder that reads the models' clock paths balances against the early path, which left
  the slice's neighbours ahead of the block's registers by 15.6 ps at SS and 9.3 ps at FF on the
  base, 18.8 and 11.6 ps on the grade (release 1.4's figures). Release 1.7 documented it with
  *L_mean* and the gap of every design (integration notes, section Clock); it is not mendable in
  a Liberty view, and stays open.
* The spare flops have the worst clock slew of each design (52.2 and 49.0 ps at TT, 60 allowed),
  where the nearest free-running leaf is far (design review S11). A used spare flop is not
  scanned unless the change inserts it into a chain (design review S10, integration notes).
* The metal-only stage's retry on a pin without access (DRT-1231) has never run, since the router
  did not stop there in any trial.
* The slices are trials of the views and not products. The sign-off command does not run on
  them, and we write no DRC or LVS of our own for them. The router's count stands. Their flat
  timing runs in sta, since OpenROAD links a slice flat and can't read the block's SPEF with
  ``-path``.
* The grade's crossing runs at 1.002 ns are an ``[[extra_bench]]`` of its configuration, which
  the sign-off's bench check does not run and which does not count at a release. Their verdict is
  ``make bench-g1000-offset``'s (in CI).
* Figures that rest on the register files' typical-only Liberty or stated power are estimates,
  namely the SRAM read paths, the hold at the SRAM inputs, the clock skew, the power and the IR
  drop. The leakage at SS and the grade's IR drop with scaled SRAM power come from study
  configurations (``signoff/study/``), not from the sign-offs.

Release history
===============

Each release was signed off in the clean clone or checkout named below, with an empty
``build/``, and its runs/ record holds the verdict lines.

+---------+---------+-------------------------------+----------------------------------------------------+
| release | commit  | run of its figures            | what it holds                                      |
+=========+=========+===============================+====================================================+
| 1.8     | 7e75c48 | clean clone of 7e75c48, runs/ | B0 of both designs laid out again with their       |
|         |         | record 034                    | boundary buffers at their pins; the slices' flat   |
|         |         |                               | timing mended; A0, A1 and the derivative unchanged |
|         |         |                               | and built again byte for byte                      |
+---------+---------+-------------------------------+----------------------------------------------------+
| 1.7     | bf55a74 | clean clone of bf55a74, runs/ | hand-off views that agree with sign-off and trial  |
|         |         | record 033                    | slices of all seven designs; every layout          |
|         |         |                               | unchanged and built again byte for byte            |
+---------+---------+-------------------------------+----------------------------------------------------+
| 1.6     | d2d67ba | clean clone of d2d67ba, runs/ | stepping B0 of both designs, new; A0, A1 and the   |
|         |         | record 032                    | derivative unchanged and built again byte for byte |
|         |         |                               | (``make rebuild-compare`` at c7e45ce: 34 files the |
|         |         |                               | same)                                              |
+---------+---------+-------------------------------+----------------------------------------------------+
| 1.5     | 9426f44 | clean clone of 9426f44, runs/ | the derivative ``rcb-l128`` on its locked outline, |
|         |         | record 031                    | new; A0 and A1 of both designs unchanged and built |
|         |         |                               | again byte for byte                                |
+---------+---------+-------------------------------+----------------------------------------------------+
| 1.4     | 7f045c2 | clean clone of 7f045c2, runs/ | metal revision A1 of both designs, new; A0         |
|         |         | records 028 and 029           | unchanged                                          |
+---------+---------+-------------------------------+----------------------------------------------------+
| 1.3     | 6fdba41 | clean clone of a22fcaf,       | spare cells in the base layers of both designs,    |
|         |         | brought forward to e753cf6    | both closed again, and a metal-only trial on each  |
|         |         | during the base's sign-off,   |                                                    |
|         |         | runs/ records 025 to 027      |                                                    |
+---------+---------+-------------------------------+----------------------------------------------------+
| 1.2     | 713c498 | clean checkout of c14be8c,    | the 1.0 GHz speed grade ``rcb-g1000`` beside the   |
|         |         | runs/ record 024              | base design                                        |
+---------+---------+-------------------------------+----------------------------------------------------+
| 1.1     | 4812b27 | clean checkout of 85ebe44,    | the trial integration of records 017 and 018 and   |
|         |         | runs/ record 019              | the two hand-off faults that it found (design      |
|         |         |                               | review, I1 and I2), with the abstract LEF's M9     |
|         |         |                               | supply columns opened; RTL, netlist and layout of  |
|         |         |                               | release 1.0                                        |
+---------+---------+-------------------------------+----------------------------------------------------+
| 1.0     | faca79f | clean checkout of a5788e1,    | the base design ``rcb``                            |
|         |         | runs/ record 016              |                                                    |
+---------+---------+-------------------------------+----------------------------------------------------+

Make targets
============

The tools are those of the machine. They are the sign-off command ``signoff``,
OpenROAD-flow-scripts in ``$FLOW_HOME``, Verilator, Yosys, OpenROAD and KLayout, and the
synthesis, layout, simulation and equivalence tools named in the tools README (``tools/``).
``build/`` holds every product and is never committed.

+--------------------------------------+----------------------------------------------------+------------------------+
| command                              | what it does                                       | time                   |
+======================================+====================================================+========================+
| ``make test``                        | CI: model self-test, function sign-off (bench,     | 21 to 24 min           |
|                                      | coverage, mutants), the bench from random starts,  |                        |
|                                      | synthesis, flow through placement with its checks, |                        |
|                                      | equivalence of the placed netlist, early sign-off, |                        |
|                                      | floorplan and scan targets; for the grade, its     |                        |
|                                      | bench (``bench-g1000``), its crossing runs at      |                        |
|                                      | 1.002 ns (``bench-g1000-offset``) and its early    |                        |
|                                      | sign-off on its own placed layout                  |                        |
|                                      | (``early-g1000``); the spare check of both placed  |                        |
|                                      | layouts with its bad inputs (``spares``,           |                        |
|                                      | ``spares-g1000``); the unit benches on A0, A1, the |                        |
|                                      | derivative and B0 (``unit``), A1's model tests,    |                        |
|                                      | A1's bench on both designs and A1's bench on A0's  |                        |
|                                      | RTL; for the derivative, its model tests, bench    |                        |
|                                      | and wrong RTLs, its tag-forward proof with its bad |                        |
|                                      | inputs, its early sign-off and its floorplan,      |                        |
|                                      | spare and derate checks with their bad inputs on   |                        |
|                                      | its placed layout; for B0, its bench, its wrong    |                        |
|                                      | RTLs, its tag-forward proof with its bad inputs,   |                        |
|                                      | and the base B0's early sign-off and floorplan     |                        |
|                                      | check on its placed layout                         |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make bench-random-start``          | the ten bench runs in the four-state simulator     | about 15 s             |
|                                      | from three random two-state starts of the block    |                        |
|                                      | (part of ``make test``)                            |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make finish``                      | synthesis and the whole layout to GDS              | about 3 min            |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make handoff``                     | after ``finish``, the views in ``build/handoff/``  | about 7 min, 3.5 of it |
|                                      | (GDS, abstract LEF, Liberty for SS, TT and FF,     | the views and check    |
|                                      | netlist, SPEF, SDC for each mode and corner, pin   |                        |
|                                      | order) and their check, which ends in ``HANDOFF    |                        |
|                                      | CHECK PASS`` or fails                              |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make signoff``                     | rebuilds everything from the checkout and signs    | 107 min in release     |
|                                      | off all seven designs, each with its checks and    | 1.6's clean clone: 5   |
|                                      | path reports: A0's layout and views first, then    | min for A0's views,    |
|                                      | A0, A1, the derivative and B0 of the base in one   | then 100 min in the    |
|                                      | lane (``signoff-base``, ``signoff-a1``,            | base's lane (20, 28,   |
|                                      | ``signoff-l128``, ``signoff-b0``) and A0, A1 and   | 27 and 25 min) beside  |
|                                      | B0 of the grade in another beside it               | 91 in the grade's (27, |
|                                      | (``signoff-g1000``, ``signoff-g1000-a1``,          | 31 and 33 min)         |
|                                      | ``signoff-g1000-b0``); each part's output goes to  |                        |
|                                      | ``build/signoff_parts`` and is printed once both   |                        |
|                                      | lanes end; ``SIGNOFF_FLAGS=--record`` renews       |                        |
|                                      | runs/signoff.csv; A0 has its spare cells unused    |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make slice``                       | after ``handoff``, the trial slice: its layout     | about 8 min after      |
|                                      | from the hand-off views, pin, route and strap      | ``handoff``            |
|                                      | checks with their bad inputs, boundary timing with |                        |
|                                      | the models and flat at SS, TT and FF, the model    |                        |
|                                      | check with its bad input, hold repair and          |                        |
|                                      | pictures; ends in ``SLICE TRIAL PASS``             |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make paths``                       | the worst setup path at SS and hold path at FF by  | about 3 min            |
|                                      | group, from the last whole sign-off's database and |                        |
|                                      | extraction                                         |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make finish-g1000``, ``make        | the same for the 1.0 GHz grade, in                 | about 3, 30, 10, 3 and |
| signoff-g1000``, ``make              | ``build/flow/results/asap7/rcb/g1000``,            | 12 min                 |
| handoff-g1000``, ``make              | ``build/signoff/rcb_g1000``,                       |                        |
| paths-g1000``, ``make slice-g1000``  | ``build/handoff_g1000``, ``build/checks_g1000``    |                        |
|                                      | and ``build/slice_g1000``; ``signoff-g1000``       |                        |
|                                      | builds the base layout first (the grade's frozen   |                        |
|                                      | start), and ``handoff-g1000`` the base's views,    |                        |
|                                      | whose pins the grade's must equal                  |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make reading-g1000``               | the base layout timed at 1.0 GHz, with the worst   | about 15 min           |
|                                      | path of each group cell by cell (record 020)       |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make g1000-period-case``           | the grade's period goal on constraints with a 1.05 | about 4 min            |
|                                      | ns clock, which it must reject                     |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make studies-g1000``               | power at SS of both designs and the grade's IR     | about 17 min           |
|                                      | drop with the SRAM power scaled to 1.0 GHz (record |                        |
|                                      | 023)                                               |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make eco-trial``, ``make           | the metal-only trial on each design's routed       | about 1 min each after |
| eco-trial-g1000``                    | layout, in                                         | ``finish``             |
|                                      | ``build/flow/results/asap7/rcb/eco_base`` and      |                        |
|                                      | ``eco_g1000``                                      |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make signoff-eco-trial``, ``make   | the trial and its whole sign-off                   | about 17 min each      |
| signoff-eco-trial-g1000``            |                                                    |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make eco-cases``                   | the metal-only stage's bad inputs: a floating      | about 3 min            |
|                                      | lifted input and a moved cell                      |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make frozen-pin-case``, ``make     | the base's sign-off on a layout with a moved pin,  | about 1 and 2 min      |
| frozen-reference``                   | which it must reject; the frozen reference written |                        |
|                                      | again from release 1.2's checkout                  |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make pictures-spares``             | the final layouts with their spare cells marked    | seconds after          |
|                                      |                                                    | ``finish``             |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make a1``, ``make a1-g1000``       | A1's layout: the metal-only change of ``eco/a1/``  | under 1 min each after |
|                                      | on each design's routed A0 layout, in              | ``finish``             |
|                                      | ``build/flow/results/asap7/rcb/a1_base`` and       |                        |
|                                      | ``a1_g1000``                                       |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make signoff-a1``, ``make          | A1's synthesis from the patched copy, its layout   | about 23 and 28 min    |
| signoff-g1000-a1``                   | and views, the whole sign-off, ``make checks``,    |                        |
|                                      | ``make paths`` and ``make a1-paths``               |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make handoff-a1``, ``make          | A1's views in ``build/handoff_a1`` and             | about 8 min            |
| handoff-g1000-a1``                   | ``build/handoff_g1000_a1``, their check, the LEF   |                        |
|                                      | and pin order against A0's, and the list of GDS    |                        |
|                                      | layers that differ from A0's                       |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make a1-copy``, ``make bench-a1``, | the patched copy in ``build/a1``; A1's bench on    | about 1 min each       |
| ``make bench-g1000-a1``              | each design (in CI)                                |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make a1-equiv-cases``, ``make      | A1's bad inputs: equivalence of a one-literal and  | about 4 min, seconds,  |
| a1-bench-on-a0``, ``make             | a ``credits[2]`` patch, the patched bench on A0's  | 1 min                  |
| gds-layers-case``                    | RTL (in CI), a moved cell in the GDS layer check   |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make unit``, ``make unit-case``    | every unit bench on A0, A1, the derivative and B0  | about 75 and 11 s      |
|                                      | against the listed misses (in CI); a drain fault   |                        |
|                                      | that they must catch                               |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make model-a1``, ``make            | A1's protocol models (outside CI); A0's message    | about 4 min, seconds,  |
| model-a1-case``, ``make              | model with A1's assertion, which must fail; A1's   | seconds                |
| model-test-a1``                      | reference model tests (in CI)                      |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make l128-copy``, ``make           | the derivative's copy in ``build/l128`` with its   | seconds, 2, 8 min,     |
| bench-l128``, ``make                 | case files; its bench (in CI); bench, mutants and  | seconds                |
| function-l128``, ``make              | coverage; its reference model tests (in CI)        |                        |
| model-test-l128``                    |                                                    |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make l128-bench-cases``, ``make    | the derivative's four wrong RTLs in its bench (in  | seconds, 40 s, 8 min,  |
| unit-case-l128``, ``make             | CI) and its unit benches; its protocol models      | 6 min, 1 min           |
| model-l128``, ``make                 | (outside CI), the message model with both banks on |                        |
| model-l128-full``, ``make            | both files (outside CI) and four wrong pipeline    |                        |
| model-l128-case``                    | models                                             |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make formal-l128``, ``make         | the proof that S1's tag equals S0's whenever the   | about 1 min and 10 s   |
| formal-l128-case``                   | two hold one index, with its covers, and its two   |                        |
|                                      | bad inputs (in CI)                                 |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make outline-l128``, ``make        | the derivative's outline (once, at its RTL         | seconds, 1, 5 and 8    |
| place-l128``, ``make finish-l128``,  | freeze), layout and views in                       | min                    |
| ``make handoff-l128``, ``make        | ``build/flow/results/asap7/rcb/l128`` and          |                        |
| picture-l128``                       | ``build/handoff_l128``                             |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make early-l128``, ``make          | on the derivative's placed layout: early sign-off, | about 2 min, then      |
| floorplan-check-l128``, ``make       | floorplan, spare and derate checks, the grid's     | seconds each           |
| spares-l128``, ``make                | drop before routing, and the checks' bad inputs    |                        |
| derates-l128``, ``make               | (all but the estimate in CI)                       |                        |
| ir-estimate-l128``, ``make           |                                                    |                        |
| l128-check-cases``                   |                                                    |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make signoff-l128``, ``make        | the derivative's synthesis, layout, views, whole   | about 20 min           |
| checks-l128``, ``make paths-l128``   | sign-off, checks and paths                         |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make handoff-check-cases-l128``,   | the derivative's bad views, the figures of its     | about 1 min, seconds,  |
| ``make handoff-figures-l128``,       | section of the integration notes, and its trial    | 25 min                 |
| ``make slice-l128``                  | slice (outside CI)                                 |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make rebuild-compare``             | A0 and A1 of both designs and the derivative built | about 15 min           |
|                                      | in clean clones of release 1.5 and of this commit, |                        |
|                                      | compared file by file                              |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make b0-copy``, ``make bench-b0``, | B0's copy in ``build/b0``; its bench on each       | seconds, 1.5 min each, |
| ``make bench-g1000-b0``, ``make      | design (the base's in CI); bench, mutants and      | 8 min                  |
| function-b0``                        | coverage                                           |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make b0-bench-cases``, ``make      | B0's three wrong gate RTLs in its bench (in CI);   | 8 s, 20 s              |
| unit-case-b0``                       | the walk read without its clock in the unit        |                        |
|                                      | benches                                            |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make formal-b0-forward``, ``make   | the tag-forward proof on B0 and its two bad inputs | 25 s, 5 s, 2 min, 2    |
| formal-b0-forward-case``, ``make     | (in CI); the proof of the EMPTY terms with and     | min                    |
| formal-b0``, ``make formal-b0-case`` | without the credit rule, and its bad input         |                        |
|                                      | (outside CI)                                       |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make finish-b0``, ``make           | B0's layouts in                                    | about 2 min each; 9    |
| finish-g1000-b0``, ``make            | ``build/flow/results/asap7/rcb/b0`` and            | min                    |
| handoff-b0``, ``make                 | ``g1000_b0``, its views in ``build/handoff_b0``    |                        |
| handoff-g1000-b0``, ``make           | and ``build/handoff_g1000_b0`` with their check    |                        |
| picture-b0``                         | and the LEF and pin order against A0's             |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make early-b0``, ``make            | on the base B0's placed layout: early sign-off,    | about 2 min            |
| floorplan-check-b0``, ``make         | floorplan and scan targets (in CI), spare check    |                        |
| spares-b0``                          |                                                    |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make signoff-b0``, ``make          | B0's synthesis, layout, views, whole sign-off,     | about 25 min each      |
| signoff-g1000-b0``, ``make           | checks and paths, the paths with the twelve gate   |                        |
| checks-b0``, ``make paths-b0``,      | enables                                            |                        |
| ``make checks-g1000-b0``, ``make     |                                                    |                        |
| paths-g1000-b0``                     |                                                    |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make gate-enables-case-b0``,       | the gate-enable check's four bad inputs, B0's bad  | about 7 min, 2 min     |
| ``make handoff-check-cases-b0``,     | views, the figures of its section of the           | each, seconds, 12 min  |
| ``make                               | integration notes, and the base B0's trial slice   |                        |
| handoff-check-cases-g1000-b0``,      | (outside CI)                                       |                        |
| ``make handoff-figures-b0``, ``make  |                                                    |                        |
| slice-b0``                           |                                                    |                        |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make model``                       | the Murphi protocol models (outside CI)            | minutes                |
+--------------------------------------+----------------------------------------------------+------------------------+
| ``make formal``                      | the formal check of the adder's outputs with an    | seconds                |
|                                      | all-ones exponent (outside CI)                     |                        |
+--------------------------------------+----------------------------------------------------+------------------------+

``make -f flow/flow.mk handoff`` writes and checks the views of the layout already in ``build/``
without rebuilding it. ``make -f flow/flow.mk handoff-check-cases`` runs the check on the broken
views of ``tests/cases/handoff`` and expects each to fail, and ``make -f flow/flow.mk
handoff-figures`` prints the figures of the integration notes.

Folders in detail
=================

+-----------------------+------------------------------------------------------------------------+
| folder                | contents                                                               |
+=======================+========================================================================+
| ``rtl/``              | SystemVerilog RTL, one module per file; SRAMs, clock gates and         |
|                       | synchronizers behind wrappers                                          |
+-----------------------+------------------------------------------------------------------------+
| ``macros/``           | simulation models of the register files with the pins of their LEF     |
|                       | views                                                                  |
+-----------------------+------------------------------------------------------------------------+
| ``tb/``               | the self-checking testbench (eleven runs; A1's patched copy has        |
|                       | twelve), unit benches, the four-state and scan benches, the adder's    |
|                       | formal check; locked as released                                       |
+-----------------------+------------------------------------------------------------------------+
| ``model/``            | reference model in Python, its self-test, the vector generator and the |
|                       | Murphi models                                                          |
+-----------------------+------------------------------------------------------------------------+
| ``tests/cases/``      | vectors and bad inputs that the project writes, with their generators; |
|                       | ``tests/unit_misses.txt``, the listed unit bench misses                |
+-----------------------+------------------------------------------------------------------------+
| ``steppings/b0/``     | stepping B0's patch series on top of A1's: the register-file clock     |
|                       | gates in the RTL, the bank bench's register-file models, its proofs    |
+-----------------------+------------------------------------------------------------------------+
| ``derivatives/l128/`` | the derivative's patch series on top of A1's: RTL, register-file       |
|                       | models, reference model, bench, protocol models, unit benches,         |
|                       | four-state benches, its design file's flow settings, its tag-forward   |
|                       | proof                                                                  |
+-----------------------+------------------------------------------------------------------------+
| ``eco/``              | the patches of the metal-only trials, one for each design;             |
|                       | ``eco/a1/``, revision A1: patches of the RTL, bench, unit benches and  |
|                       | models, and the netlist change of each design                          |
+-----------------------+------------------------------------------------------------------------+
| ``tests/faults/``     | deliberate test bugs that the sign-off's ``[[fault]]`` entries plant   |
+-----------------------+------------------------------------------------------------------------+
| ``constraints/``      | SDC of the ``func`` and ``shift`` modes, for the base (``rcb_*.sdc``), |
|                       | the grade (``rcb_g1000_*.sdc``) and the derivative                     |
|                       | (``rcb_l128_*.sdc``)                                                   |
+-----------------------+------------------------------------------------------------------------+
| ``flow/``             | layout settings and hooks: floorplan, pins, macros, grid, scan, spare  |
|                       | cells, clock tree, metal-only changes, hand-off; ``config_g1000.mk``   |
|                       | for the grade, ``config_l128.mk`` and ``outline_l128.mk`` for the      |
|                       | derivative                                                             |
+-----------------------+------------------------------------------------------------------------+
| ``scripts/``          | the project's own layout checks                                        |
+-----------------------+------------------------------------------------------------------------+
| ``signoff/``          | sign-off configurations of the base (``rcb.toml``), the grade          |
|                       | (``rcb_g1000.toml``), their A1 revisions (``rcb_a1.toml``,             |
|                       | ``rcb_g1000_a1.toml``) and their metal-only trials                     |
|                       | (``rcb_eco_trial.toml``, ``rcb_g1000_eco_trial.toml``), the derivative |
|                       | (``rcb_l128.toml``), stepping B0 of both designs (``rcb_b0.toml``,     |
|                       | ``rcb_g1000_b0.toml``), the locked limits of ``rcb`` and of the        |
|                       | derivative, the frozen reference of release 1.2 (``frozen/``) and      |
|                       | study configurations (``study/``)                                      |
+-----------------------+------------------------------------------------------------------------+
| ``tools/``            | everything that names the synthesis, layout, simulation and            |
|                       | equivalence tools                                                      |
+-----------------------+------------------------------------------------------------------------+
| ``doc/``              | specification, interface, integration notes, design review             |
+-----------------------+------------------------------------------------------------------------+
| ``runs/``             | table and records of the runs that decided something                   |
+-----------------------+------------------------------------------------------------------------+
| ``handoff/``          | the pin order and the spare maps written from the final layouts, A1's  |
|                       | with its used spares, B0's of both designs; the derivative's pin       |
|                       | order, whose rows ``scripts/pin_table.py`` first wrote from ``rcb``'s  |
+-----------------------+------------------------------------------------------------------------+
| ``slice/``            | the trial slice ``rcb_slice``: its netlist generator, constraints      |
|                       | (base and grade), layout flow (with the derivative's settings in       |
|                       | ``config_l128.mk``), checks and boundary timing                        |
+-----------------------+------------------------------------------------------------------------+
