Derivative rcb-l128: first full passes and RTL freeze
=====================================================

The derivative has 128 lines per bank in twelve register files (specification, section
Derivative rcb-l128). Its RTL, bench and models are A1's copy with the series of
``derivatives/l128`` on top, and its layout is the flow's variant ``l128``. We took it through the
tree, routing, the GDS and the whole sign-off three times in the development tree. Each pass
took about five minutes of layout and twelve of sign-off.

First pass
----------

The first pass (a4210a7) placed and routed the plan's first floorplan and failed two checks::

  FAIL  routing      5 of 6 items passed
        fail rules/Lef58EolKeepOut/M5: 6 in .../routing/violations.txt: _09067_ and _09069_ at 33.360 40.192 um, ...
  ERROR record       0 of 1 items passed
  SIGNOFF FAIL rcb-l128 (not signed off): 27 passed; failed: routing, record

The record check had no rows of the derivative yet. Two faults came out of the reports.

The power check read 100.44 mW at TT, of which 88.70 mW in the register files, where ``rcb``
reads 55.31 and 44.55 mW. Each file drew 4.72 mW, whether its pair's other file took the
accesses or not. The files' Liberty views put 1.345 pJ on each edge of ``rclk`` and ``wclk`` and
nothing on the enables, so a file that is clocked in every cycle draws its full power. We gave
each port of each file a clock gate of its own, enabled by that file's enable (design review L5).
The tree script now takes the gate's clock pin off the tree in place of the file's, and hangs it
on the file's own clock buffer.

The markers lay at the pin edges of the upper data files of both banks, between read-data nets of
neighbouring pins. The lower files' pin edges, with the same pins, had none. The lower files stand
on the core edge, on the row grid, and the upper ones 33.6 um above them, which is 124.4 rows.

Second pass
-----------

The second pass, from the working tree between a4210a7 and 58e11ff (gated files, upper files as
before), read 59.93 mW, but failed again::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 3 pins over; worst u_bank0.u_data_low.g_file_clock[1].u_read_gate.u_icg/GCLK 0.3246 ns (at most 0.32), ...
  FAIL  routing      5 of 6 items passed
        fail rules/Lef58EolKeepOut/M5: 9 in .../routing/violations.txt: _09067_ and _09069_ at 33.360 40.192 um, ...

The gates, at ICGx1, drive the files' 50 fF clock pins. The tree script now sizes them to ICGx3
(design review L8). The upper files now start on the next row boundary, 0.19 um higher (L7). A
run of the routing and electrical checks alone on that layout passed both, and we took it into
the third pass.

Third pass and freeze
---------------------

::

  SIGNOFF PASS rcb-l128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  CHECKS PASS
  HANDOFF CHECK PASS

It ran with ``--record``, so ``runs/signoff.csv`` now holds the derivative's rows. The RTL is
frozen at this pass (58e11ff), and the outline was written again from the frozen RTL's synthesis
(d0c4a8b). Its rows and sites are those of the first synthesis, and the DEF of the third pass is
equal byte for byte after the flow ran again on it.

=======================================  ==================  ==================  ==================
figure                                   pass 1              pass 2              pass 3
=======================================  ==================  ==================  ==================
setup at SS                              +72.6 ps            +72.2 ps            +69.3 ps
hold at FF                               +8.1 ps             +7.8 ps             +7.8 ps
power at TT / in the register files      100.44 / 88.70 mW   59.93 / 48.22 mW    59.64 / 48.22 mW
IR drop, VDD / VSS                       0.90% / 0.91%       0.48% / 0.51%       0.48% / 0.45%
clock slew at TT                         36.3 ps             37.0 ps             47.6 ps
routing markers (end-of-line, M5)        6                   9                   0
worst clock slew at SS                   in limit            324.6 ps            in limit
=======================================  ==================  ==================  ==================

The floorplan estimate of the grid (``make ir-estimate-l128``) read 0.90% with the locked file
power plus ``rcb``'s per-access power, one file of each pair taking every access, and the first
pass signed off at 0.91%. With the clocks gated the files draw less, and the drop halved.

The clock tree of the third pass (``make checks-l128``) has 319.2 ps of insertion and 76.3 ps of
skew at SS over every sink, against 350 and 80 ps. The registers alone span 32.7 ps (242.9 to
275.6 ps), and the register files' clock pins 269.8 to 319.2 ps. The tag files stand at the
die's edges, where the tree has no free-running net near, and their clock passes a gate too. The
tag read into S1 lost 63 ps against ``rcb`` for the same reason (+116.6 ps at SS). We left it,
since every figure meets its limit; design review L6 keeps it open.

Rebuild of the released designs
-------------------------------

The flow's scripts changed for the derivative (the top name, the stacked files, the spare band,
the gated file clocks). ``make rebuild-compare`` built A0 and A1 of both designs in a clean clone
of release 1.4 (7f045c2) and in one of 58e11ff, which holds every flow change, and compared them::

  BUILDS SAME: 26 files

Every DEF from the floorplan to the final layout, the final netlist and the SPEF are equal byte
for byte. The GDS files differ only in the dates that they record (BGNLIB and BGNSTR). Given base
and a1_base, which differ, the comparison fails on their routed DEFs.

The whole target
----------------

``make signoff-l128`` on the final tree (e2ffc34) rebuilt the layout, equal byte for byte to the
third pass's, and signed it off again, now with the committed spare map under ``[[rebuilt]]`` and
the third pass's rows under ``record``::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rcb-l128: 30 passed; not applicable: frozen, antenna, levels, faults

It took 18 minutes, with ``CHECKS PASS`` and ``HANDOFF CHECK PASS``.

Not run
-------

The derivative's timing models, SDC and views were written and checked, but no slice was built on
them. Its pin order is held by the hand-off check against the committed table, not by a
``[[rebuilt]]`` entry, and its sign-off configuration has no ``[[fault]]`` of its own.
