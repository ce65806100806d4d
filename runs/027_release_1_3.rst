Release 1.3
===========

Release 1.3 puts spare cells into the base layers of both designs (record 025) and proves a
metal-only change on each (record 026). Every run below was made in one clean clone of the build
commit a22fcaf, with ``build/`` a link to an empty folder. The sign-offs ran one after the other;
the hand-off, slice and case runs ran beside them once both layouts were signed off. During the
base's sign-off the clone was brought forward to e753cf6, whose changes are the slice's model
allowances and the documents, so every later run used it; the layouts, views and sign-off inputs
are those of a22fcaf.

.. list-table::
   :header-rows: 1

   * - command
     - verdict
     - time
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS rcb, 31 passed; CHECKS PASS
     - 29 min
   * - ``make signoff-g1000 SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS rcb-g1000, 31 passed; CHECKS PASS
     - 30 min
   * - ``signoff run signoff/rcb.toml --release``
     - SIGNOFF PASS rcb, 32 passed (record 20 of 20)
     - 17 min
   * - ``signoff run signoff/rcb_g1000.toml --release``
     - SIGNOFF PASS rcb-g1000, 32 passed
     - 17 min
   * - ``make signoff-eco-trial``
     - SIGNOFF FAIL rcb-eco-trial, 29 passed: only ``record`` (no row yet); then with
       ``SIGNOFF_FLAGS=--record``: SIGNOFF PASS rcb-eco-trial, 29 passed
     - 17 and 16 min
   * - ``make signoff-eco-trial-g1000``
     - with ``SIGNOFF_FLAGS=--record``: SIGNOFF PASS rcb-g1000-eco-trial, 29 passed
     - 15 min
   * - ``make handoff``, ``make -f flow/flow.mk handoff-check-cases``
     - HANDOFF CHECK PASS; 10 of 10 bad views rejected
     - 1 min
   * - ``make handoff-g1000``
     - HANDOFF CHECK PASS; 10 of 10 bad views rejected; LEF pin sections and pin order equal to the
       base's; 2 of 2 bad pin inputs rejected
     - 1 min
   * - ``make spares spares-g1000``, ``make -f flow/flow.mk spares-final`` (both designs)
     - SPARE CHECK PASS on both placed and both final layouts; 3 of 3 bad layouts rejected at
       their items
     - 13 s
   * - ``make frozen-pin-case``
     - PASS: ``fail pins: 1 changes: ingress0_data[0]``
     - 1 min
   * - ``make frozen-reference``
     - ``signoff/frozen/rcb_release_1_2.def`` written again from 713c498, equal byte for byte
     - 2 min
   * - ``make eco-cases``
     - PASS: the floating input stops the stage; the moved cell fails ``frozen`` at
       ``base_layers``
     - 3 min
   * - ``make slice``
     - SLICE TRIAL PASS; model check over 12,168 checks; 4 of 4 bad slices and the lowered hold
       rejected
     - 12 min
   * - ``make slice-g1000``
     - SLICE TRIAL PASS; the same checks and bad inputs
     - 12 min
   * - ``make studies-g1000``
     - power at SS 53.35 mW (base) and 59.88 mW (grade), leakage at SS 1.002 and 1.107 mW; the IR
       study with scaled SRAM power passes at 1.05%
     - 14 min
   * - ``make bench-g1000-offset``, ``make g1000-period-case``
     - OFFSET BENCH PASS (7 runs at 1.002 ns); the period goal rejects 1.05 ns
     - 2 min
   * - ``make pictures-spares picture-g1000``, ``make -f flow/flow.mk picture``
     - the four pictures of the documents
     - 1 min

A first run of the grade's trial without ``--record`` was stopped, since it would have failed
``record`` as the base's did. ``runs/signoff.csv`` took both designs' new figures and the trials'
first rows: the base's setup +81.5 ps, hold +4.5 ps,
power 55.31 mW, cell area 6,483.6 um2 and wire 263,929 um, the grade's setup +73.0 ps, hold
+8.2 ps, power 62.12 mW, cell area 6,573.5 um2 and wire 269,327 um. Both ``--release`` runs then
passed their record check with nothing pending.

The verdicts, as the runs printed them:

::

  SIGNOFF PASS rcb: 31 passed; not applicable: antenna, levels, record
  SIGNOFF PASS rcb-g1000: 31 passed; not applicable: antenna, levels, record
  SIGNOFF PASS rcb: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS rcb-g1000: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS rcb-eco-trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rcb-g1000-eco-trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and from the base's ``--release`` run and the grade's trial:

::

  PASS  frozen       3 of 3 items passed, 97 s
  PASS  record       20 of 20 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 104 s
  PASS  goals        8 of 8 items passed, 0 s

Hold at the ports of the base, by interface (``func``, ps): FF from ``make paths``, SS and TT from
``scripts/hold_classes.tcl`` on the same sign-off's database and extraction at those corners,
which the integration notes quote (section Hold at the ports).

=================  ======  ======  ======
interface          SS      TT      FF
=================  ======  ======  ======
ingress inputs     23.9    12.3    4.5
``l2_credit``      58.1    32.5    19.0
AHB inputs         38.8    20.2    13.3
ingress outputs    157.6   104.4   73.2
L2 outputs         139.5   91.0    62.9
AHB outputs        110.9   72.8    50.6
=================  ======  ======  ======

The base's final DEF in the development tree and in this clone were compared by content and are
the same. CI (``.ci/run``, that is ``make test``) passed on a clean clone of a22fcaf with an
empty ``HOME`` in 10 min 12 s, with the spare checks of both placed layouts and their bad inputs
in it.

What was not run: a clean clone of the release commit itself, whose build inputs are a22fcaf's.
