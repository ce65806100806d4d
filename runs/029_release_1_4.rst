Release 1.4
===========

Release 1.4 is commit 7f045c2, and every run below was made in one clean clone of that commit, with
``build/`` a link to an empty folder. It holds A0 of both designs, as in release 1.3, and their
metal revision A1 (record 028). ``make signoff SIGNOFF_FLAGS=--release`` signed off all four in
turn, with the release bars, so that the A1 rows that record 028's runs put into
``runs/signoff.csv`` were judged by its ``record`` check. The bad-input runs ran beside the grade's
sign-offs, once the base's were done.

.. list-table::
   :header-rows: 1

   * - command
     - verdict
     - time
   * - ``make signoff SIGNOFF_FLAGS=--release``, part ``signoff-base``
     - SIGNOFF PASS rcb, 32 passed; CHECKS PASS
     - 24 min
   * - part ``signoff-a1``
     - SIGNOFF PASS rcb-a1, 31 passed; HANDOFF CHECK PASS; LEF and pin order equal to A0's; GDS
       LAYERS PASS, 10 layers; CHECKS PASS
     - 23 min
   * - part ``signoff-g1000``
     - SIGNOFF PASS rcb-g1000, 32 passed; CHECKS PASS
     - 26 min
   * - part ``signoff-g1000-a1``
     - SIGNOFF PASS rcb-g1000-a1, 31 passed; HANDOFF CHECK PASS; LEF and pin order equal to A0's; GDS
       LAYERS PASS, 10 layers; CHECKS PASS
     - 28 min
   * - ``make a1-equiv-cases``
     - PASS: one_literal and credits2_only each rejected at 8 registers
     - 2 min
   * - ``make gds-layers-case``
     - PASS: the moved cell fails on 16 base layers
     - 26 s
   * - ``make a1-bench-on-a0``
     - A1 BENCH ON A0 PASS: the new checks fail on A0's RTL, with the six expected messages
     - 1 s
   * - ``make unit-case``
     - PASS: the drain fault is caught by the drain bench (all 20 seeds fail)
     - 11 s
   * - ``make model-a1``, ``make model-a1-case``
     - no error in 2,377,796, 2,232,503 and 16,894,494 states; A0's message model fails the new
       assertion
     - 4 min, 3 s
   * - ``make model-test-a1``
     - 13 passed
     - 1 s

The whole command took 100 min 46 s and ended with exit 0. The verdicts, as the runs printed them:

::

  SIGNOFF PASS rcb: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS rcb-a1: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS rcb-g1000: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS rcb-g1000-a1: 31 passed; not applicable: antenna, levels, faults

The layouts are those of the development runs: A0's final DEFs equal release 1.3's byte for byte,
and A1's final DEFs equal those of record 028's runs. Every figure of record 028 came out the
same. Each ``record`` check passed 20 of 20 items, so the A1 rows that record 028 committed hold.
Release 1.3's base run counted mutant 21 as a survivor; here all four runs proved it equivalent
(29 of 30 caught, 2 proved equivalent, in each). The GDS layer lists of both A1 hand-offs, as
``scripts/gds_layers.py`` wrote them:

::

  layer    name               class  polygons - polygons +        um2 -        um2 +
  20/0     M2 drawing         metal          12         21     0.083322     0.311472    (base)
  ...
  60/0     M6 drawing         metal           0          2     0.000000     0.760192    (base)
  Shapes or instances changed, geometry equal: 19/0 M1 drawing
  GDS LAYERS PASS: 10 layers differ, none of them a base layer
  40/0     M4 drawing         metal           1         20     0.035520     1.691616    (grade)
  60/0     M6 drawing         metal           0          4     0.000000     1.818368    (grade)
  GDS LAYERS PASS: 10 layers differ, none of them a base layer

CI (``.ci/run``, that is ``make test``) passed on a clean clone of 7f045c2 with an empty ``HOME``
in 11 min 9 s, with the unit benches, A1's model tests, A1's bench on both designs and A1's bench
on A0's RTL in it.

What was not run in this clone: the slices, the metal-only trials and their bad inputs, the frozen
pin case, the grade's studies and period case, which are release 1.3's and whose inputs did not
change.
