Release 1.2
===========

Release 1.2 adds the 1.0 GHz speed grade ``rcb-g1000`` beside the base design. Every run below
was made in one clean clone of the build commit c14be8c, with ``build/`` a link to an empty
folder, in this order; the studies and the period case ran beside the hand-off and slice runs:

.. list-table::
   :header-rows: 1

   * - command
     - verdict
     - time
   * - ``make signoff``
     - SIGNOFF PASS rcb, 31 passed; CHECKS PASS
     - 25 min
   * - ``make signoff-g1000 SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS rcb-g1000, 31 passed; CHECKS PASS
     - 27 min
   * - ``signoff run signoff/rcb.toml --release``
     - SIGNOFF PASS rcb, 31 passed
     - 11 min
   * - ``signoff run signoff/rcb_g1000.toml --release``
     - SIGNOFF PASS rcb-g1000, 32 passed
     - 15 min
   * - ``make handoff``, ``make -f flow/flow.mk handoff-check-cases``
     - HANDOFF CHECK PASS; 10 of 10 bad views rejected
     - 1 min
   * - ``make handoff-g1000``
     - HANDOFF CHECK PASS; 10 of 10 bad views rejected; LEF pin sections and pin order equal to the base's; 2 of 2 bad pin inputs rejected
     - 1 min
   * - ``make slice-g1000``
     - SLICE TRIAL PASS; model check over 12,168 checks; 4 of 4 bad slices and the lowered hold rejected
     - 12 min
   * - ``make bench-g1000-offset``
     - OFFSET BENCH PASS: 7 runs at 1.002 ns
     - 5 s
   * - ``make g1000-period-case``
     - PASS: ``fail period_ns: 1.05 (at most 1)``
     - 2 min
   * - ``make studies-g1000``
     - power at SS 53.27 mW (base) and 59.74 mW (grade); the IR study with scaled SRAM power passes
     - 15 min

The base
--------

The base's synthesized netlist, final DEF, hand-off LEF, netlist, SPEF, Liberty, constraints and
pin order are byte for byte those of release 1.1 (the clean checkout of 85ebe44). Its GDS differs
only in the time stamps of its library and structure records (241 records; no other record
differs). Its sign-off figures equal release 1.1's but for the simulator's run time, and its
record check passed 20 of 20 against ``runs/signoff.csv``. Setup +74.5 ps at SS, hold +8.9 ps at
FF, insertion 270.2 ps, skew 48.2 ps (estimate), SLVT 3.71%, loops +177.1 and +162.9 ps.

The grade
---------

The grade's figures equal those of record 022 but for the simulator's run time, and the record
of ``--record`` left ``runs/signoff.csv`` unchanged. Setup +66.7 ps at SS, hold +8.9 ps at FF,
insertion 258.9 ps, skew 37.3 ps (estimate), SLVT 4.39% of 43,537, power 61.94 mW, IR drop 1.16%
worst rail, port registers within 10.1 ps of the mean. The worst path of each group is that of
record 022. The release run of the grade has nothing pending: there is no ``signoff/pending``.

The grade's hand-off: ``HANDOFF CHECK PASS``, with the abstract LEF byte for byte the base's
(sha256 6410b4ba42e0). The trial slice on its views at 1.0 GHz gave the figures of the integration
notes (section Speed grade rcb-g1000) and of record 022's run to the hundredth of a ps: flat hold
at FF positive on all 1,014 boundary paths, the worst 28.85 ps at ``ahb_hresp``; the parent's
hold repair added one buffer on a path from a slice pin. The studies gave the figures of record
023.

The picture ``doc/layout_g1000.png`` is ``make picture-g1000`` of this checkout.
