Ready in the first reset cycle, and pins from the frozen table
==============================================================

The specification (Core reset alone) wants every ingress ready low in each cycle in which
``reset`` is high. The ready flops were computed from ``reset`` itself, so they fell one edge
late and a port could hand over a beat in the first reset cycle, into a FIFO that was being
cleared. The bench had not looked at that cycle. A new bench check (03fd603) counts the clock
edges that sample ``rst_n`` low and fails any handshake after the third. On the design before the
fix it failed the runs registers (1 error), core_reset (39) and reset_both (84); after the fix
(33191f6, ready takes the synchronizer output that feeds ``reset``) every run passes.

Rebuilding the layout for that change moved the ingress 1 pin group by 2.1 um: the pin placer
chose positions inside each edge region anew. Pins are part of the hand-off, so ``flow/pins.tcl``
now places every pin from the committed pin table (5ebbe20). The rebuilt table then equals the
committed one line for line, which the sign-off's ``rebuilt`` check confirms.

The whole sign-off ran on the layout of 5ebbe20 (RTL 33191f6) and wrote runs/signoff.csv::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  slack        36 of 36 items passed, 146 s
    PASS  mutants      2 of 2 items passed, 414 s
    PASS  ir           2 of 2 items passed, 440 s
    SIGNOFF PASS rcb: 29 passed; not applicable: frozen, antenna, levels, faults, record

=========================  ==================  ==================
figure                     layout of 120a562   layout of 5ebbe20
=========================  ==================  ==================
worst setup slack (SS)     +73.6 ps            +24.4 ps
worst hold slack (FF)      +7.1 ps             +8.3 ps
IR drop VDD / VSS          0.84% / 1.05%       0.80% / 0.90%
insertion / skew at SS     283.8 / 65.1 ps     269.4 / 47.4 ps
SLVT share                 2.2%                3.2%
placed cells               42,791              42,538
=========================  ==================  ==================

The setup slack fell by 49 ps between the two layouts, which we have not traced. The worst path is
inside bank 0's adder, from ``addend[1][0]`` to the first stage's aligned fraction, and not in the
loops or the ports, so we left it. ``make checks`` passed on the same layout.
