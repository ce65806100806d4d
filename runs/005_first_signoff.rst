First whole sign-off
====================

The first whole sign-off ran on the layout of commit e1418c9 and failed. The
layout items were these:

.. code-block:: text

   electrical port_buffers fail 9 ports meet logic with no buffer or pad between:
       scan_out[10], scan_out[11], scan_out[2], scan_out[3], scan_out[4] and 4 more
   ir drop/VDD fail 3.7454 % (at most 2), 26.2 mV at u_bank1.u_tag.u_ram (141.424, 16.08)
   ir drop/VSS fail 3.7656 % (at most 2), 26.4 mV at u_bank1.u_tag.u_ram (141.424, 16.08)
   drc rule/V1.S.3 fail 37 of 'Min. corner-to-corner spacing between two V1
       instances, both without a 5 nm M2 end-cap : 30nm' at (67.21, 73.46) ...
   equiv registers fail 1770 of 8512 registers' next states differ ...
   rtl registers fail 1770 of 8512 registers' next states differ ...

Timing passed at every corner in both modes (worst setup +23.2 ps at SS,
worst hold +2.3 ps at FF), and so did routing, LVS and the clock checks.

Causes
------

Port buffers. Global placement removes the buffers that synthesis had put on
the tied scan outputs, and port buffering skips an output driven by a tie.
The scan stitch then joined each port straight to the last flop's QN, which
also feeds logic. The repair later put a buffer on seven of the sixteen.

IR drop. The worst node is bank 1's tag memory at the east core edge. Each
register file draws 6.7 to 7.8 mW here, about 30 W/mm2 over its area, against
under 1 W/mm2 for the logic. With M7 at 21.6 um the nearest VDD strap stood
2.4 to 10.7 um from that memory, so its current ran along the 0.288 um M6
straps and a long stretch of M7. The sign-off's largest currents were on the
M8 and M7 segments beside it (6.1 mA on one M8 segment).

V1 corner spacing. Every marker lies on an M1 rail under an M5 strap (x =
7.81, 13.21, 18.61 and so on, 5.4 um apart). The grid joined the M1 rails to
M5 with via stacks whose V1 has only 2 nm of M2 past the cut. A cell's pin
via one row of M2 tracks above the rail then sat 27 nm from it, corner to
corner, under the 30 nm that the rule asks where neither via has a 5 nm M2
end-cap. The technology LEF does not carry that rule, so the router did not
see it.

Equivalence. The layout was built from a netlist older than the RTL of the
run.

The fixes are in record 006. Drop analysis and DRC cover only what the
sign-off ran, and the DRC deck saw 36 of the die's 150 windows.
