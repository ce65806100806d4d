Whole sign-off of the frozen RTL
================================

This is the first whole run of the sign-off command on the block, with the RTL frozen at a2f2846
and the layout of 120a562 (the grid and scan-port fixes of record 006). It ran in one session,
both modes at SS, TT and FF, and wrote runs/signoff.csv with ``--record``. The verdict was
SIGNOFF PASS, with 29 checks passed and frozen, antenna, levels, faults and record not
applicable (no ECO, no antenna rules in the kit, no hardened block, no project fault listed, and
the record being written by this run).

The lines of the report that matter most::

    PASS  slack        36 of 36 items passed, 132 s
    PASS  clocks       16 of 16 items passed, 726 s
    PASS  ir           2 of 2 items passed, 489 s
    PASS  drc          3 of 3 items passed, 371 s
            note: the deck ran on 36 of the die's 150 windows; --seed draws others
            note: 29482 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 412 s
    figures: ... setup_slack_ns=0.073599 hold_slack_ns=0.007103 power_mw=55.214 ...
    SIGNOFF PASS rcb: 29 passed; not applicable: frozen, antenna, levels, faults, record

Compared with the first whole run (record 005):

==========================  ================  ================
figure                      first run         this run
==========================  ================  ================
verdict                     FAIL (8 checks)   PASS
worst setup slack           +23.2 ps          +73.6 ps
worst hold slack            +2.3 ps (FF)      +7.1 ps (FF)
IR drop VDD / VSS           3.75% / 3.77%     0.84% / 1.05%
judged DRC markers          37                0
cell area                   6,352 um2         6,381 um2
power (workload, TT)        54.8 mW           55.2 mW
==========================  ================  ================

The project's own layout checks (``make checks``) ran on the same layout and passed: insertion
283.8 ps and skew 65.1 ps at SS over 8,469 clock sinks (the 12 SRAM clock pins rest on
typical-only Liberty, so the skew is an estimate), SLVT 2.22% of 42,791 logic cells, all 16
scan chains flushed in the final netlist, and no control output unknown after reset on the RTL
and on the final netlist.

Left unchecked: DRC ran on 36 of 150 windows, as the command draws them. Hold at FF has 7.1 ps
of margin, and no flat run at the cluster level has been made to see what it takes away. Power
and IR drop rest on the SRAMs' stated power and are estimates.
