B0's boundary buffers at their pins, the slice's flat timing mended, and release 1.8
=====================================================================================

Release 1.7 left one kind of error in the timing models: hold read more than 1 ps optimistic
against flat timing at ports whose first or last cell stands away from its pin, up to 4.46 ps at
the grade B0's ``l2_req_data[107]``. This record traces every such port of both B0 slices stage by
stage, names the cause of each, mends each cause where it lies, lays B0 out again with its
boundary buffers at their pins, signs off both B0 designs again, and releases all seven designs as
release 1.8.

1. Trace
--------

Every port of either B0 slice that read more than 0.5 ps optimistic in release 1.7 was traced:
five of the base B0 and eleven of the grade B0. The views and slices are release 1.7's, built in
its release run's clean clone of bf55a74. Each port was timed with ``make -f slice/slice.mk
trace`` (``slice/trace_port.tcl``: the worst hold path through the port at ``func`` SS, model and
flat side by side, with the delay calculation of the neighbour's stage, the model's arc and the
block's cell at the pin; ``slice/port_wire.py``: the pin's layer, the wire inside the block with
its length per layer, the buffer's cell and distance, the resistance from pin to buffer, the wire's
capacitance and the capacitance that the model gives the pin). ``make slice-trace-b0`` and ``make
slice-trace-g1000-b0`` run the same lists on the checkout's slices. The ``shift`` mode gives the
same figures as ``func`` at every port below.

The flat session was then checked against the two SPEFs that it reads: the wire capacitance that
it gives each net at a block pin must equal the slice's D_NET total plus the block's
(``slice/flat_caps.tcl``, ``slice/check_flat_caps.py``). On release 1.7's slices it did not: 239
nets of the base B0 and 259 of the grade B0 were short. The column *lost in flat* gives the
capacitance missing at each traced port.

Base B0 (hold, model less flat; SS, TT and FF; the ``func`` mode):

===================  ======  =====  ======================  =========================  =======  ========  =========  ==============  ======================  ==============
port                 way     pin    wire inside the block   first or last cell         R to it  wire C    model's C  lost in flat    release 1.7             flat mended
===================  ======  =====  ======================  =========================  =======  ========  =========  ==============  ======================  ==============
``l2_req_data[4]``   output  M4     13.1 um, M4 11.0        BUFx2_R, 13.5 um           314 ohm  1.365 fF  1.365 fF   0.491 fF        +1.66 / +1.23 / +0.79   +0.05 / -0.02 / +0.10
``l2_credit``        input   M4     43.2 um, M6 22.4,       BUFx4_R, 43.7 um           743 ohm  7.094 fF  7.605 fF   0.000 fF        +1.39 / +1.25 / +1.13   +1.39 / +1.25 / +1.13
                                    M4 20.7
``ahb_hrdata[2]``    output  M4     5.6 um, M4 5.5          BUFx2_R, 5.5 um            154 ohm  0.699 fF  0.699 fF   0.338 fF        +1.27 / +0.86 / +0.53   +0.05 / +0.01 / +0.06
``ahb_hrdata[1]``    output  M4     5.2 um, M4 4.5          BUFx2_R, 5.2 um            155 ohm  0.568 fF  0.568 fF   0.220 fF        +0.84 / +0.56 / +0.35   +0.01 / +0.01 / +0.05
``l2_req_data[58]``  output  M4     5.6 um, M2 2.2, M5 1.7  BUFx2_R, 5.8 um            227 ohm  0.647 fF  0.647 fF   0.197 fF        +0.78 / +0.47 / +0.37   -0.00 / -0.03 / +0.09
===================  ======  =====  ======================  =========================  =======  ========  =========  ==============  ======================  ==============

Grade B0 (the same columns):

====================  ======  =====  ======================  =========================  =======  ========  =========  ==============  ======================  ==============
port                  way     pin    wire inside the block   first or last cell         R to it  wire C    model's C  lost in flat    release 1.7             flat mended
====================  ======  =====  ======================  =========================  =======  ========  =========  ==============  ======================  ==============
``l2_req_data[107]``  output  M4     23.2 um, M4 22.1        BUFx2_L, 23.4 um           486 ohm  3.596 fF  3.596 fF   1.994 fF        +4.46 / +3.65 / +2.14   -0.13 / -0.06 / -0.03
``l2_req_data[250]``  output  M4     23.3 um, M4 22.5        BUFx2_L, 23.7 um           482 ohm  3.520 fF  3.520 fF   1.825 fF        +4.08 / +3.41 / +2.10   -0.12 / -0.05 / +0.11
``l2_req_data[4]``    output  M4     21.5 um, M4 19.2        BUFx2_L, 21.9 um           472 ohm  2.959 fF  2.959 fF   1.185 fF        +2.78 / +2.47 / +1.36   +0.06 / +0.06 / +0.08
``l2_req_addr[7]``    output  M4     26.6 um, M4 25.9        BUFx2_L, 26.8 um           584 ohm  3.754 fF  3.755 fF   0.663 fF        +1.63 / +1.04 / +0.86   +0.08 / +0.09 / +0.10
``l2_credit``         input   M4     43.7 um, M4 32.3,       BUFx2_R, 43.4 um           983 ohm  6.122 fF  6.629 fF   0.000 fF        +1.13 / +1.03 / +0.92   +1.13 / +1.03 / +0.92
                                     M6 6.0, M7 3.7
``l2_req_data[142]``  output  M4     19.6 um, M6 10.5,       BUFx2_L, 19.9 um           395 ohm  3.380 fF  3.380 fF   0.395 fF        +0.98 / +0.66 / +0.51   +0.07 / +0.08 / +0.06
                                     M4 8.7
``ahb_hrdata[2]``     output  M4     4.8 um, M4 4.3          BUFx2_R, 4.7 um            146 ohm  0.587 fF  0.587 fF   0.244 fF        +0.89 / +0.67 / +0.46   +0.06 / +0.06 / +0.12
``l2_req_mask[5]``    output  M4     4.4 um, M4 4.2          BUFx2_L, 4.6 um            135 ohm  0.506 fF  0.506 fF   0.224 fF        +0.71 / +0.51 / +0.36   -0.02 / +0.04 / +0.09
``l2_req_data[124]``  output  M4     23.9 um, M4 22.6        BUFx2_L, 24.3 um           524 ohm  3.380 fF  3.380 fF   0.228 fF        +0.62 / +0.42 / +0.37   +0.08 / +0.09 / +0.11
``ahb_hrdata[1]``     output  M4     4.5 um, M4 3.2          BUFx2_R, 4.5 um            149 ohm  0.593 fF  0.594 fF   0.159 fF        +0.60 / +0.46 / +0.34   +0.06 / +0.06 / +0.12
``l2_req_addr[12]``   output  M4     53.7 um, M6 42.1,       BUFx2_L, 53.8 um           897 ohm  9.848 fF  9.848 fF   0.401 fF        +0.55 / +0.57 / +0.83   -0.23 / -0.07 / +0.12
                                     M4 10.4
====================  ======  =====  ======================  =========================  =======  ========  =========  ==============  ======================  ==============

*Release 1.7* is the model less flat as the slice check read it then, *flat mended* the same
models against flat timing that keeps every capacitance (below). Setup moved the same way at
each output: ``l2_req_data[107]`` from -7.73 to -0.35 ps at SS, the base's ``l2_req_data[4]``
from -2.54 to -0.18 ps.

Cause at the outputs: the flat timing, not the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At every output of the tables the model was right and flat timing was short of load. The flat
session reads the slice's SPEF and then the block's under the block instance (``read_spef -path
u_rcb``). Read that way, the timer drops every coupling capacitance that touches a node named
after a block port, though it keeps the ground capacitance of that node and every other coupling.
OpenROAD's extraction puts the coupling of a net's last segment on the port's node, so the long
M4 run of an L2 output beside its neighbours loses most of it. At the grade B0's
``l2_req_data[107]`` the flat session gave the output buffer 3.197 fF to drive, and the two SPEFs
hold 5.191 fF (3.596 fF inside the block, 1.595 fF in the slice); the model gives the pin its
3.596 fF and reads the same 5.191 fF. The stages::

  stage (grade B0, l2_req_data[107], hold at SS)   flat 1.7   flat mended   model
  u_rcb/output978/Y  load                          3.197 fF   5.191 fF      -
  u_rcb/output978/Y  delay                         27.41 ps   30.96 ps      -
  u_rcb/l2_req_data[107]  load (pin and slice)     -          -             5.191 fF
  arrival at u_l2_l2_req_data_107/D                372.34 ps  376.79 ps     376.67 ps
  slack                                            79.77 ps   84.36 ps      84.23 ps

The lost capacitance follows the coupling at the port's node, not the distance: the two 5 um
outputs of the base lost 0.338 and 0.220 fF, about half their wire's, since their whole wire is
one short M4 segment beside the next pins, while ``l2_req_addr[12]``, 53.8 um away, lost only
0.401 fF of 9.848 fF, since its long run is on M6 and its port segment is short. With every
coupling grounded at its own net's node before the block's SPEF is read
(``slice/ground_couplings.py``, as the timer itself grounds them), each net at a block pin holds
the two SPEFs' total within 0.002 fF (1,097 of 1,097 pins on both slices), and every output of
the tables reads within 0.25 ps either way. This cause holds for every design: the same check
failed on every release 1.7 slice, and the flat timing of A0, A1, the grade and the derivative
moves the same way (section 2).

Ruled out at the outputs: the model's output tables (their first load index is the pin's own
capacitance, 1.365 fF at the base's ``l2_req_data[4]``, and the parent reads them at 2.844 fF,
within 0.011 fF of the total that it holds); the on-chip derate (0.95 on the model's arc and on
the flat cells alike); the clock (every clock stage within 0.05 ps); the distance, as above.

Cause at ``l2_credit``: the input's wire lumped on the pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``l2_credit`` is the only traced input, and the only port whose figure the mended flat timing
leaves as it was. Its input buffer stands 43.7 um from the pin in the base B0 (as in A0 and A1),
behind 743 ohm of M4 and M6. The model gives the pin 7.605 fF, the wire and the buffer's input
together, as one capacitance. L2's register ``u_l2_l2_credit`` drives the pin from its QN:

==================================  ===============  ===============
stage (base B0, hold at SS, fall)   flat             model
==================================  ===============  ===============
QN load, total                      8.280 fF         8.280 fF
QN load as the driver sees it       Ceff 7.873 fF,   Ceff 8.160 fF,
                                    pi 1.442 /       pi 0.479 /
                                    547 ohm /        124 ohm /
                                    6.838 fF         7.801 fF
QN delay                            90.60 ps         91.78 ps
slack                               135.45 ps        136.85 ps
==================================  ===============  ===============

In flat timing the wire's resistance shields most of its capacitance from the register, which
sees 7.873 fF; in the model the 7.605 fF sit on the pin, and the register sees 8.160 fF and
switches 1.18 ps later. The grade B0's ``l2_credit`` (43.4 um, 983 ohm) reads the same way,
+1.13 ps. Every other input of both B0 slices reads at most 0.17 ps optimistic with the flat
timing mended: their first cells stand at most 22.4 um from the pin, with a wire *R x C* of at
most 1.18 ps.

The distance limit
~~~~~~~~~~~~~~~~~~

From the two ``l2_credit`` ports, an input's optimism is at most 0.26 of its wire's *R x C*
(1.39 ps of 5.27 ps on the base, 1.13 of 6.02 on the grade, 0.17 of 0.82 at the grade's
``ingress3_addr[30]``). Of the port wires inside either B0 longer than 10 um, the worst has
5.0 fs/um2 of resistance times capacitance (the median 2.9), so a lumped wire costs at most
0.5 ps at 20 um and 0.3 ps at 15 um. The limit is 15 um, the derivative's, which leaves room for
the buffer's own legalization. Outputs need no
limit for the model: once flat timing keeps its couplings, every output reads within 0.25 ps at
any distance (the base B0's ``l2_req_valid``, 92 um from its buffer, reads -0.07 ps), since the
model's output tables are written with the wire inside the block. B0 places its output buffers at
their pins too, as planned, so that the block drives its pins from the edge.

2. Mend
-------

Flat timing (``slice/``, commit 0dcf41a): the slice's flat session reads the block's SPEF with
every coupling grounded at its own net's node (``slice/ground_couplings.py``). The flat
capacitance check (``make -f slice/slice.mk flat-caps-check``) is part of every slice, and its bad
input, the block's SPEF as handed off, is rejected in every slice (``flat-caps-check-case``:
235 pins short on the new base B0 slice). The integration notes tell an integrator who times the
block flat in OpenSTA with ``read_spef -path`` to do the same.

The models against the mended flat timing, on release 1.7's views (every design's layout and views
but B0's are the same in release 1.8), worst at SS, pessimism / optimism (ps):

====================  ===================  ===================
design                release 1.7          flat mended
====================  ===================  ===================
``rcb``               -1.68 / +1.15        -1.10 / +1.15
``rcb`` A1            -1.68 / +1.12        -1.08 / +1.12
``rcb-g1000``         -2.46 / +1.37        -0.89 / +0.85
``rcb-g1000`` A1      -2.47 / +1.39        -0.92 / +0.87
``rcb-l128``          -1.68 / +1.17        -0.74 / +0.36
``rcb`` B0            -2.54 / +1.66        -1.32 / +1.39
``rcb-g1000`` B0      -7.73 / +4.46        -1.07 / +1.13
====================  ===================  ===================

Only ``l2_credit`` of A0 and A1 of the base and of both B0s stays above 1 ps. A0 and A1 keep their
layouts, so the slice check allows their ``l2_credit`` at its figure (SS 1.2, TT 1.1 ps) with
this cause; every other allowance of release 1.7 is gone.

B0's layout (``flow/b0.mk``, commit 2573810): before repair, every input and output buffer of both
B0 designs that stands more than 15 um from its pin moves to it (``flow/port_buffers.tcl``, the
derivative's step extended to outputs). Repair then sizes each for what it drives, and the step
lists the cells it moved in ``reports/.../port_buffers.txt``:

====================  =====  ========  ===================================  ==========================
design                moved  of them   furthest before (um, after 4.1)      after repair, furthest
                             inputs                                         input / output (um)
====================  =====  ========  ===================================  ==========================
``rcb`` B0            86     3         ``l2_req_valid`` 92.2,               14.8 / 18.3
                                       ``l2_req_addr[19]`` 49.6,
                                       ``l2_credit`` 43.7
``rcb-g1000`` B0      90     4         ``l2_req_valid`` 63.1,               11.4 / 18.7
                                       ``l2_req_addr[9]`` 56.9,
                                       ``l2_credit`` 43.4
====================  =====  ========  ===================================  ==========================

930 and 926 buffers already stood within 15 um. Legalization and repair then moved some cells
again: no input's first cell stands more than 14.8 um from its pin, and ``l2_credit``'s buffer
stands 4.3 um (base) and 4.9 um (grade) from it. Two outputs of the base (18.3 and 15.6 um) and
22 of the grade (at most 18.7 um) end a little beyond 15 um, outputs that stood within 15 um
before repair; the trace shows that an output's distance costs the model nothing, so they are
left. Pins, pin order, LEF, outline, macro placement, grid, spare plan and tree method are
release 1.7's: the sign-off's ``frozen`` item holds pins, pin order and outline to release 1.2,
the LEF and pin order of both B0s equal A0's byte for byte, and the floorplan DEFs equal release
1.7's. The floorplan check (``make floorplan-check-b0``: outline, macros, channels, keep-out, pin
sides and layers, scan chains, spare flops, utilization) passed on the base B0's placement in CI.
On the grade B0 there is no such target; run by hand (``make -f flow/flow.mk
FLOW_VARIANT=g1000_b0 check``) it passes every item but the utilization, 54.51% of the core at
the floorplan against the base's 54 +- 0.5%, a figure of the floorplan stage, which this release
leaves byte for byte as it was (the grade A0 reads 54.88% there, and no design of the grade was
held to it). The spare maps keep every
cell, master, cluster and state; legalization moved the cells within their clusters by at most
2.5 um (base) and 3.0 um (grade), and ``handoff/rcb_b0_spares.csv`` and the grade's are written
again from the new layouts.

After the move, every traced port reads within 0.15 ps of flat timing in its slice (``make
slice-trace-b0``, ``make slice-trace-g1000-b0`` on the new views; ``l2_credit`` -0.06 ps in
both, ``l2_req_data[107]`` -0.05 ps), and the traced outputs' buffers stand 2.8 to 6.0 um from
their pins, but for the base's ``l2_req_data[4]`` (13.3 um, +0.03 ps).

3. Sign-off of both B0 designs
------------------------------

``make signoff-b0 SIGNOFF_FLAGS=--record`` and ``make signoff-g1000-b0 SIGNOFF_FLAGS=--record``
on the new layouts: **SIGNOFF PASS rcb-b0** (31 passed) and **SIGNOFF PASS rcb-g1000-b0** (31
passed), ``record`` not applicable in a recording run, nothing pending; ``goals`` holds the power
goals of 45.0 and 50.9 mW; ``rebuilt`` 2 of 2 with the new spare maps; ``faults`` 2 of 2. The
rows of ``runs/signoff.csv`` are renewed. After each sign-off the hand-off SDC and SPEF gave its
worst setup and hold in every mode and corner within 0.001 ps (``handoff-signoff-check``: base
B0 ``func`` SS 92.603 / 30.010 ps, grade B0 78.674 / 33.240 ps), and ``HANDOFF CHECK PASS``. The
checks and paths passed too (``CHECKS PASS``; the twelve gate enables of each design start in
their own bank).

B0's figures against release 1.7's (``scripts/figure_table.py --reference`` release 1.7's clean
clone build ``--current`` this build; at SS unless named; est. rests on the register files'
typical Liberty):

==============================  ===================  ===================
figure                          ``rcb`` B0 1.7, 1.8  ``rcb-g1000`` B0
                                                     1.7, 1.8
==============================  ===================  ===================
power at TT on the workload     42.35, 42.53 mW      47.16, 47.15 mW
of which register files         31.72, 31.72 mW      34.32, 34.32 mW
setup                           +70.3, +92.6 ps      +75.5, +78.7 ps
hold at FF                      +7.5, +8.0 ps        +5.2, +7.7 ps
loop into S0                    +137.7, +199.5 ps    +149.4, +119.8 ps
loop back to the heads          +127.1, +184.6 ps    +145.5, +98.0 ps
data read (est.)                +614.9, +602.0 ps    +477.7, +475.2 ps
tag read (est.)                 +169.9, +273.5 ps    +188.4, +116.0 ps
gate enables, setup / hold FF   +351.4 / +108.9,     +293.7 / +102.3,
                                +356.9 / +94.7 ps    +225.7 / +126.7 ps
clock insertion                 275.0, 264.1 ps      276.6, 270.9 ps
clock skew (est.)               34.9, 36.6 ps        42.6, 38.5 ps
clock slew at TT                44.3, 38.2 ps        49.7, 51.9 ps
IR drop VDD / VSS (est.)        0.53 / 0.61%, the    0.61 / 0.66%,
                                same                 0.79 / 0.88%
SLVT share of logic cells       3.94%, 3.46%         5.48%, 2.01%
cells synthesized               35,534, the same     35,459, the same
cells placed                    43,844 (43,517)      44,119 (43,805)
==============================  ===================  ===================

Every figure meets its limit. Every move beyond 10 ps or 2% has one cause: from the resize stage
on, both B0 designs were laid out on a different placement, since 86 and 90 buffers moved before
repair, and the timing-driven repair, which trades slack down to a 50 ps setup margin for power,
left different cells on each path. In detail (``make paths-b0``, ``make paths-g1000-b0``, cell and
wire delay of each path):

* Base setup +22.3 ps: the worst path is another adder stage (``addend[2][0]`` to
  ``s3_aligned[7]``) with 890.0 ps of cells against 918.9 ps.
* Base loops +61.8 and +57.5 ps: the loops' cells are faster (775.3 against 799.7 ps into S0,
  765.2 against 872.4 ps back to the heads), which takes back the 60 and 92 ps that release 1.6's
  B0 lost against A1 (record 032); the base's loops now stand within 2 and 35 ps of A1's.
* Base data read -12.9 ps: the capturing line-buffer register is clocked 12.7 ps earlier.
* Base tag read +103.6 ps: 574.5 ps of cells against 665.9 ps, on 12 stages as before.
* Base insertion -10.9 ps, slew -6.1 ps, skew +1.7 ps (4.9%): the tree built on the new placement;
  the registers see the edge at 235.3 to 264.1 ps (240.1 to 275.0 ps before).
* Base hold +0.5 ps (6.7%), SLVT share -0.48 points (12%): the repair's choices, as above.
* Grade setup +3.2 ps (4.2%) and hold +2.5 ps (48%): the repair's choices.
* Grade loops -29.6 and -47.5 ps: slower cells on the loops (716.9 against 692.5 ps into S0,
  712.1 against 657.0 ps back to the heads); the repair used 1,515 fewer SLVT logic cells
  (SLVT share 2.01% against 5.48%), since it met its margin without them. Both loops keep
  +119.8 and +98.0 ps.
* Grade tag read -72.4 ps: 558.2 ps of cells on 12 stages against 450.3 ps on 10, and a capture
  clock 15.5 ps later; +116.0 ps remain.
* Grade gate enables -68.0 ps of setup: the enables' paths took slower cells likewise; +225.7 ps
  remain.
* Grade insertion -5.7 ps (2.1%), skew -4.1 ps (9.6%), slew +2.2 ps (4.4%): the new tree.
* Grade IR drop +0.18 / +0.22 points: the worst drop moved to the clock buffer of
  ``u_bank1.u_data_low`` (6.15 mV on VSS), where a buffer of the new tree stands beside the file's
  clock buffer; 0.88% against 2% allowed.
* Cells placed +327 and +314 (0.75% and 0.72%): repair's buffers on the wires from the logic to
  the output buffers now at the edge.

Nothing was changed for these moves.

4. A0, A1 and the derivative unchanged
--------------------------------------

``make rebuild-compare`` at ef77734 (every flow change of this release in) built release 1.7
(bf55a74) and the checkout side by side in 11 min 38 s:

::

  changed  b0                6_final.def      differs from the reference's, as this release changes it
  changed  g1000_b0          6_final.def      differs from the reference's, as this release changes it
  same  base                 6_final.def      byte for byte
  ...
  same  l128                 6_final.gds      7024954 records equal, 255 of them apart from their dates
  BUILDS SAME: 34 files, b0, g1000_b0 changed as this release intends

B0 built twice from the checkout gives equal layouts: the rebuild's B0 of both designs against
this working build's (``scripts/compare_builds.py``), 16 files the same, every DEF byte for byte
(final DEF sha256 da7fa7174516, base B0, and 955a3a95bdee, grade B0).

5. Views and slices
-------------------

* ``make handoff-b0`` and ``make handoff-g1000-b0``: ``HANDOFF CHECK PASS`` each, the LEF and the
  pin order equal A0's (so release 1.7's) byte for byte, and the ten bad views of each design
  rejected at their own items.
* ``make slice-b0`` and ``make slice-g1000-b0``: ``SLICE TRIAL PASS`` each, with both bad models
  rejected (a FF model with one hold 2 ps low, a SS model written with joint inputs), the flat
  capacitance check passing on 1,097 pins with the SPEF as handed off rejected, the hold repair
  adding no cell, and new pictures (``doc/slice_b0.png``). Models against flat timing, no
  allowance:

  ====================  ======================================  =====================================
  design                most optimistic                         most pessimistic
  ====================  ======================================  =====================================
  ``rcb`` B0            +0.23 ps (``ahb_hrdata[3]`` hold, FF)   -0.61 ps (``l2_req_data[190]`` setup,
                                                                SS)
  ``rcb-g1000`` B0      +0.16 ps (``ahb_hwdata[1]`` setup, SS)  -0.58 ps (``ahb_hrdata[1]`` setup, SS)
  ====================  ======================================  =====================================

  Flat hold at FF is positive on all 1,014 boundary paths: worst +24.98 ps (base B0,
  ``ahb_hresp``) and +20.16 ps (grade B0, ``l2_req_data[56]``).
* The integration notes' B0 sections give the new model figures, the new clock latencies (the
  ``hclk`` tree is shorter: mean register arrival 44.2 ps at SS against 57.4 ps), power and
  trial slice tables, and say what changed in B0's layout and which views an integrator of
  release 1.7's B0 takes again.

6. Release 1.8
--------------

Release 1.8 is commit 7e75c48. One clean clone of it (``/work/rel18``) with an empty
``build/`` ran ``make signoff SIGNOFF_FLAGS=--release``, then the seven slices and the views' bad
inputs of the designs whose cases ``make signoff`` does not run:

* **SIGNOFF PASS** for all seven, each with ``CHECKS PASS`` and nothing pending: rcb (32 passed),
  rcb-a1 (31), rcb-g1000 (32), rcb-g1000-a1 (31), rcb-l128 (31), rcb-b0 (32) and rcb-g1000-b0
  (32), in 103 min with the two lanes side by side (108 min at release 1.7). Every ``record``
  check passed 20 of 20, against the rows that B0's recording runs renewed, and the ``faults``
  items caught their planted faults.
* After each sign-off the hand-off SDC and SPEF gave its worst setup and hold in every mode and
  corner within 0.001 ps (42 of 42 comparisons), and the router's SPEF was rejected at ``func``
  SS by 4.245 ps.
* The final DEFs, LEFs and pin orders of A0, A1 and the derivative equal release 1.7's byte for
  byte (``scripts/compare_builds.py`` against release 1.7's clean clone: 34 files the same, B0's
  two final DEFs changed), and every sign-off figure of those five equals release 1.7's apart from
  the time of the RTL simulation. B0's layouts equal those of the working build of 2573810 (16
  files), and B0's sign-off figures equal that build's recording runs.
* Then, in the same clone: all seven slices ended in ``SLICE TRIAL PASS`` (12 to 17 min each in
  three lanes). Each model check passed its 12,168 checks with the allowance of A0's and A1's
  ``l2_credit`` only, each flat capacitance check passed on 1,097 pins and rejected the SPEF as
  handed off (235 to 259 pins short), both bad models were rejected in every slice, and the hold
  repair added no cell. The views' bad inputs of the base, the derivative and both B0 designs were
  rejected, ten each, at their own items (those of A1 and the grade run inside ``make signoff``).
  The base's cases were run once more by hand in the clone after the release script named their
  log wrongly and never started them (58 s, ten rejected).
* CI (``.ci/run``, clean clone, empty ``HOME``) passed on 7e75c48 in 290 s, with the release run
  going at the same time.

What is open
------------

* ``l2_credit`` of A0 and A1 of the base reads +1.15 and +1.12 ps optimistic on hold at SS
  (+1.05 and +1.02 at TT), beyond the 1 ps limit: its input buffer stands 44 um from its pin, and
  those layouts stay as released. The slice check allows it at its figure, and the README lists it
  as a miss in its cell. The grade's A0 and A1 read +0.85 and +0.87 ps there, within the limit.
* Two outputs of the base B0 and 22 of the grade B0 end 15.6 to 18.7 um from their pins after
  legalization and repair. The trace shows an output's distance costs the model nothing, so the
  step is not run again after repair.
* The grade B0's loops lost 29.6 and 47.5 ps and its tag read 72.4 ps against release 1.7, to
  slower cells that the repair left on paths above its margin; each still meets its requirement
  (+119.8, +98.0 and +116.0 ps). Nothing was changed for them.
* The ``hclk`` tree of the new base B0 is about 14 ps shorter at SS than release 1.7's (mean
  register arrival 44.2 against 57.4 ps); the integration notes say how to balance the fabric to
  it. Why the tree builder built a shorter tree on the new placement was not traced.
* The grade B0's floorplan utilization, 54.51% against the base's 54 +- 0.5%, is a figure of the
  floorplan stage, unchanged since the grade's netlist and read by no target of the grade.
* The trace was run stage by stage at ``func`` SS, hold, for the ports listed; TT, FF, setup and
  the ``shift`` mode rest on the slice's per-port figures, not on a stage trace.
* OpenSTA's loss of couplings at block-pin nodes when a SPEF is read under an instance is worked
  round in the slices and described in the integration notes; it is not mended in the timer.
* Carried over: the tree-builder gap (integration notes, section Clock), mutants 22 and 97, and
  the open items of earlier releases (*Release status and history*).
* No pending rows and no ``tool:`` rows; no locked limit was found to misstate the requirements.
