Power grid, scan port buffers and a fresh build
===============================================

This run took the three layout faults of record 005 at their cause and
rebuilt the block from the current synthesis (``make synth``, then the flow)
at commit 120a562. Sign-off ran with
``--only ir,electrical,drc,routing,equiv,rtl,slack,clocks,placement,grid,macros,lvs``.

Scan ports
----------

The stitch now gives each ``scan_in`` and ``scan_out`` port a BUFx4 of its
own beside its pin, wired and then marked dont_touch so the repairs keep it.
An output that port buffering already buffered keeps that buffer.

Power grid
----------

The drop limit is 2% of 0.7 V, 14 mV on each rail. Most of the current is in
the register files, 9.6 to 11.1 mA each, so the grid over them decides the
drop. With the sign-off's sheet resistances (M5 0.463, M6 0.38, M7 to M9
0.401 ohm per square) a 0.12 um M5 strap has 3.9 ohm/um, a 0.288 um M6 strap
1.3 ohm/um, a 0.544 um M7 strap 0.74 ohm/um and a 1.6 um M8 strap
0.25 ohm/um. An M4 to M5 or M5 to M6 crossing has two cuts of 11.8 ohm, so
5.9 ohm.

Take the 28 um tall tag memory at 6.7 mW (9.6 mA). Five VDD M6 straps cross
it, 1.9 mA each. With M7 at 21.6 um a strap may run 8 um to the nearest M7,
which costs 1.9 mA x 1.3 ohm/um x 8 um / 2 = 10 mV. With three M5 straps on
five M6 straps there are 15 crossings, 0.39 ohm, which costs another 3.8 mV.
Together with the M7 and M8 runs this was the 26 mV that sign-off found.

The new grid (``flow/pdn.tcl``) does the following:

* Over each register file, M5 every 1.08 um and M7 every 5.4 um. M6 then
  runs at most 2.7 um to an M7 strap (about 1.7 mV), and some 40 M5 to M6
  crossings share the current (0.16 ohm, 1.5 mV).
* M7, M8 and M9 every 10.8 um over the whole core, so no point is more than
  5.4 um from an M8 or M9 strap of either net.
* 13 M9 pins a net, 2.4 um wide, in place of 7 pins of 1.6 um.
* M6 to M7 vias at a cut pitch of 0.078 um and M8 to M9 at 0.114 um, in the
  memory grid too.

That sums to about 5 to 7 mV (0.7 to 1%). We checked each step on the
floorplan with the sign-off's resistances, macro power and 10 mW of logic
spread over the taps (a scratch script, not kept):

=================================================  ==========  ==========
Grid, floorplan estimate                           VDD         VSS
=================================================  ==========  ==========
First grid (M7, M8, M9 at 21.6 um)                 4.07%       4.09%
M7 to M9 at 10.8 um, memory M5 at 2.7 um           1.71%       1.70%
M7 to M9 at 10.8 um, memory M5 at 1.08 um          1.36%       1.35%
M7 at 21.6 um, M8 and M9 at 10.8 um                2.83%       3.10%
As committed, with M7 at 5.4 um over the memories  0.80%       0.96%
=================================================  ==========  ==========

The first grid read 4.07% here and 3.75% at sign-off, so the estimate errs
on the high side.

V1 spacing
----------

The grid now has M2 rails over the M1 rails, joined by a V1 array along the
whole rail, as the platform's own grid does. Every grid V1 then lies under
continuous M2, and the router keeps a pin's M2 at the M2 spacing from the
rail. M5 lands on the M2 rail, so no V1 is left without M2 past its cut.

Results
-------

.. code-block:: text

   ir drop/VDD pass 0.838 % (at most 2), 5.87 mV at u_bank1.u_data_low.u_ram_clock_buffer (114.75, 34.29)
   ir drop/VSS pass 1.05 % (at most 2), 7.35 mV at u_bank1.u_data_low.u_ram_clock_buffer (114.75, 34.02)
   electrical port_buffers pass 0 ports meet logic with no buffer or pad between
   drc deck pass ran 258 rules
   equiv, rtl: 6 of 6 items passed each

===============================  ==================  ==================
Sign-off                         e1418c9 (005)       120a562
===============================  ==================  ==================
Static drop VDD / VSS            3.75% / 3.77%       0.84% / 1.05%
Judged DRC markers (V1.S.3)      37                  0
Scan ports on logic              9                   0
Equivalence, RTL                 fail, fail          pass, pass
Setup SS / TT / FF (func)        +23.2 / +271.6 /    +73.6 / +284.3 /
                                 +354.6 ps           +367.3 ps
Hold SS / TT / FF (func)         +25.0 / +10.4 /     +30.2 / +17.9 /
                                 +2.3 ps             +7.1 ps
Setup SS / TT / FF (shift)       +757.9 / +897.2 /   +770.8 / +905.5 /
                                 +971.1 ps           +977.8 ps
TNS, every mode and corner       0                   0
Clock latency, skew (SS)         231, 25 ps          248, 28 ps
Router markers                   0                   0
Global route overflow            not kept            1 (one M6 edge)
Cell area, utilization           6,352 um2, 59.3%    6,381 um2, 59.5%
===============================  ==================  ==================

Shift-mode hold equals func-mode hold at each corner. The stock markers of
the DRC deck, which are not judged, rose from 21,863 to 29,482, nearly all in
the via rules V4 to V7 (AUX.2) that the denser grid brings.

Not run here: the bench, power as a check of its own (the drop check ran the
workload), crossings, structure, the rest of the whole sign-off, and a flat
check at the top. The drop rests on the register files' abstract power, so
it is an estimate.
