Whole sign-off on the locked limits, from a clean checkout
==========================================================

The locked limits now carry the outline of the RTL freeze as a goal on the die area (14,568.0 to
14,568.4 um2). The run below started from a fresh clone of a5788e1, with ``build/`` empty, and
was ``make signoff SIGNOFF_FLAGS=--record``: synthesis, the layout to GDS, the hand-off views and
their check, the whole sign-off with ``--record``, ``make checks`` and ``make paths``. It took
22 min 44 s and ended with exit 0. Its layout equals that of e7449a5, since nothing that reaches
the netlist or the flow changed after it (the assertion change of 3863886 gives the same netlist
byte for byte, record 011). The sign-off's summary::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 154 s
    PASS  mutants      2 of 2 items passed, 439 s
    PASS  ir           2 of 2 items passed, 520 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 34 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rcb: 30 passed; not applicable: frozen, antenna, levels, record

``runs/signoff.csv`` from this run is committed (5950d78), so the record check binds from now on.
The faults check planted the line buffer's unreset ``wanted`` bits (record 011) and saw the bench
from random starts fail. The hand-off check ended in ``HANDOFF CHECK PASS`` (record 014), and
``make checks`` printed::

    PASS  func   SS  insertion  270.2 ps (measured)  skew  48.2 ps (estimate)  sinks 8469
    PASS  SLVT share 3.71% of 42628 logic cells (limit 35%)
    PASS  control outputs known in every cycle after reset
    CHECKS PASS

==================================  ======================  ======================
figure                              layout of 5ebbe20       layout of e7449a5
                                    (record 009)            (this run, a5788e1)
==================================  ======================  ======================
worst setup slack at SS             +24.4 ps                +74.5 ps
worst hold slack at FF              +8.3 ps                 +8.9 ps
loops at SS, into S0 and back       not measured            +177.1 and +162.9 ps
data read into S1 at SS (est.)      not measured            +621.7 ps
IR drop VDD and VSS (est.)          0.80% and 0.90%         0.76% and 0.90%
clock insertion and skew at SS      269.4 and 47.4 ps       270.2 and 48.2 ps (est.)
SLVT share                          3.2%                    3.7%
synthesized and placed cells        35,627 and 42,538       35,627 and 42,628
cell area                           6,387 um2               6,357 um2
power on the workload               55.24 mW                55.19 mW
mutants caught, all and control     28 of 30, 18 of 20      29 of 30, 19 of 20
coverage, lines and branches        99.3% and 93.5%         99.3% and 93.7%
die area (goal)                     14,568.15 um2           14,568.15 um2
==================================  ======================  ======================

The setup figure moved with the repair's margin (record 010), the mutants with the bench run
``flush_phases`` (record 012), and the branch coverage with the reset flags of the assertions
(record 011). Skew, the SRAM read and the IR drop rest on the register files' typical-only
Liberty and stated power, and are estimates.

Not run here: flat timing with the cluster, and DRC beyond the 36 of 150 windows that the
sign-off command draws. The antenna check has nothing to judge, since the kit has no antenna
rules.
