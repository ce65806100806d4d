==================================
Orangutan-RCB integration notes
==================================

The block ``rcb`` is one flat ASAP7 macro that the cluster integrator places against the
cluster's clock spine. Its pins are fixed: the integrator places the block and routes to its
pins, and never asks for a pin to move. This note lists what the integrator needs. The
behaviour at the ports is given in the Orangutan-RCB interface document, and the design itself
in the Orangutan-RCB specification.

Outline and pins
================

The die is a 3:2 rectangle of 147.825 x 98.550 um (core 143.478 x 94.230 um, inset 2.16 um on
every side). The outline was fixed at RTL freeze and will not change.

==========  ======  ==========================================================================
edge        pins    contents
==========  ======  ==========================================================================
north       680     ``ingress0_*`` to ``ingress3_*``, port 0 at the west end, on M5
east        298     ``l2_*``
west        84      ``ahb_*`` and ``hclk``
south       35      ``clk`` and ``rst_n`` at the south-west corner, ``scan_en``, ``scan_in``, ``scan_out``
==========  ======  ==========================================================================

The hand-off carries a pin-order table written from the placed pins (edge, position along the
edge, name, layer and centre). The abstract LEF has the same pins. Every pin sits on the die's
edge and reaches 0.084 um into it, on every second track of its layer (0.096 um apart). The pins
lie on the block's own M4 and M5 tracks (offset 0.012 um, pitch 0.048 um), so they meet the
cluster's tracks when the block's origin is a multiple of 0.048 um in x and y. The trial slice
used (12.096, 10.8), which also keeps whole sites (0.054 um) and rows (0.27 um).

The clocks and the reset enter at these pins (centres, die coordinates from the south-west corner):

=========  =====  =====  ========  ========
pin        edge   layer  x (um)    y (um)
=========  =====  =====  ========  ========
``clk``    south  M5     1.068     0.096
``rst_n``  south  M5     1.452     0.096
``hclk``   west   M4     0.042     48.780
=========  =====  =====  ========  ========

Each interface takes one stretch of its edge. The span runs from the first to the last pin centre:

==============  =====  =====  ====  =====================
interface       edge   layer  pins  span (um)
==============  =====  =====  ====  =====================
ingress port 0  north  M5     170   x 20.172 to 36.396
ingress port 1  north  M5     170   x 57.132 to 73.356
ingress port 2  north  M5     170   x 74.508 to 90.732
ingress port 3  north  M5     170   x 111.372 to 127.596
L2              east   M4     298   y 3.948 to 67.020
AHB             west   M4     83    y 0.780 to 97.740
scan            south  M5     33    x 58.956 to 88.812
==============  =====  =====  ====  =====================

Keep-out
--------

The LEF blocks M1 to M8 over the whole die, so the cluster places nothing over the block and
reaches every pin on its own track from outside. We ask for a placement keep-out of 2.16 um on
every side, eight rows of 0.27 um and the same inset that the block keeps between its die and its
own rows. It is needed for two things:

* Pin access. The router turns each wire from the pin's layer onto another one just outside the
  block. The 170 pins of one ingress port lie on every second M5 track over 16.2 um. In the trial
  slice the router took 573 of the 680 north wires down to M3 within the keep-out, 0.15 um from
  the edge at the median, and ran them north on M3, with no violation at any pin. L2 and AHB leave on M4.
* The grid. The cluster's M8 and lower straps must stay out of the keep-out, so that the pins'
  turns have room. M8 straps of 1 um or more must also keep 1 um from the block's M8 blockage by
  the wide-metal spacing, so a 1.6 um strap does not fit in the 2.16 um keep-out. The cluster's
  M9 straps run on over the block and join its M8 north and south of the keep-out (see Power).

The platform's default row halo around a macro is 2 um, so 2.16 um is no more than a stock
parent would leave.

Clock
=====

``clk`` enters at the south-west corner, where the cluster spine delivers it. The block's own
tree is built from that pin. Its insertion delay is at most 350 ps at the slow corner, which
matches the neighbouring blocks, and its skew is at most 80 ps over every sink, SRAM clock pins
included. The integrator balances the spine to the pin and lines the neighbours up with the
block's registers as described below. ``hclk`` enters on the west edge and is asynchronous to
``clk``.

The models give the latency from the pin to the registers as a clock tree path, early (min) and
late (max), against the transition at the pin. The mean register arrival is the figure that the
port budgets count from, as sign-off measured it on the same layout. It includes the BUFx4 that
our constraints put in front of the pin, which the models leave out, so it reads a few ps above
the models' latency at 0 ps.

======  =====  ===============  ===============  ================  ================  ============
corner  clock  min at 0 ps      max at 0 ps      min at 20 ps      max at 20 ps      mean arrival
======  =====  ===============  ===============  ================  ================  ============
SS      clk    204.7            245.1            210.5             250.8             231.4
SS      hclk   49.4             53.3             55.2              59.1              58.3
TT      clk    149.2            182.2            154.6             187.6             169.8
TT      hclk   37.0             39.9             42.4              45.4              42.7
FF      clk    117.8            146.4            122.5             151.1             135.3
FF      hclk   29.9             32.4             34.6              37.1              34.1
======  =====  ===============  ===============  ================  ================  ============

All times are in ps. The latency grows by about 0.3 ps per ps of transition at the pin.

Balancing the neighbours
------------------------

The registers on both sides of a port must see the clock edge together. The block's registers see
it, on average, *L_mean* after it reaches the block's clock pin. Here *L_mean* is the block's mean
register arrival less the pin's arrival, taken as the mean of the early and late arrival at the
pin (the slices take it at the input of the block's first clock buffer, just inside the pin). The
neighbours' tree must therefore be balanced to the pin's arrival plus *L_mean*. For
example, if the cluster's registers see ``clk`` 300 ps after the spine's root at SS, the spine must
reach the ``clk`` pin of ``rcb`` 225.0 ps earlier, at 75 ps.

A tree builder that reads the models (as the trial slice's does) balances the neighbours against
``min_clock_tree_path``, which is the block's earliest register at the early derate, and not
against the mean. It leaves the neighbours' registers ahead of the block's mean register arrival
by a gap, which the table gives for the trial slices as the block's mean register arrival less
the neighbours' mean. With such a builder, the neighbours' leaves must be delayed by the gap, for
example with buffers inserted on the neighbours' leaf nets after the tree is built. A builder
that accepts an insertion delay for the block should be given *L_mean* instead. A negative gap
means that the neighbours lag the block, and their leaves must be made earlier by that much. A
gap left in place takes that much from the hold margin of the block's inputs and adds it to that
of its outputs. The flat hold figures of the trial slices include it.

The figures come from flat timing of each design's trial slice, as the means of the early and late
arrivals (ps):

====================  =====  ======  ======  ======  =====  =====  =====
\                            *L_mean*                gap
---------------------------  ----------------------  -------------------
design                clock  SS      TT      FF      SS     TT     FF
====================  =====  ======  ======  ======  =====  =====  =====
``rcb``               clk    225.0   165.9   132.6   18.4   12.3   9.6
``rcb``               hclk   54.1    40.1    32.2    2.7    2.8    2.9
``rcb`` A1            clk    224.6   165.6   132.3   8.4    5.3    4.5
``rcb`` A1            hclk   54.1    40.1    32.2    -1.2   0.3    1.1
``rcb-g1000``         clk    223.9   165.3   132.2   17.5   10.4   7.2
``rcb-g1000``         hclk   54.8    40.8    32.8    3.3    3.3    3.3
``rcb-g1000`` A1      clk    224.0   165.4   132.3   25.3   17.9   14.2
``rcb-g1000`` A1      hclk   54.8    40.8    32.9    0.6    1.8    2.4
``rcb-l128``          clk    236.2   175.0   140.1   18.9   14.2   12.0
``rcb-l128``          hclk   30.9    22.8    18.2    -1.6   -1.1   -0.7
``rcb`` B0            clk    226.3   168.2   135.1   20.0   16.6   14.7
``rcb`` B0            hclk   32.7    24.1    19.0    -1.7   -1.6   -1.6
``rcb-g1000`` B0      clk    223.6   166.0   133.5   14.4   9.9    7.7
``rcb-g1000`` B0      hclk   30.9    23.0    18.4    -1.9   -1.2   -0.8
====================  =====  ======  ======  ======  =====  =====  =====

*L_mean* is a property of the block, and A0 and A1 of each design agree on it within 0.4 ps. The
gap depends on the builder and on the parent's own tree as well. The slices of A0 and A1, built
alike, show gaps 5 to 10 ps apart, so the cluster should measure its own gap once its tree is
built (the neighbours' mean register arrival against the pin's arrival plus *L_mean*) and take
the table only as a guide to its size. *L_mean* is counted from the pin itself, so it reads below
the sign-off's mean arrival in the latency table, which includes the BUFx4 of our constraints.

Port timing
===========

Every budget below counts from the mean clock arrival at the block's registers, so the timing
models already contain the tree. Note that the input hold times in the models are large for the
same reason (for example 158 ps at SS on an ingress input): they include the block's clock
insertion, which the spine's own delay to the pin offsets.

==================  =============  ===========================================
ports               clock          budget outside the block
==================  =============  ===========================================
``ingress*``        ``clk``        530 ps input and output delay
``l2_*``            ``clk``        590 ps input and output delay
``ahb_*``           ``hclk``       1.0 ns input and output delay
scan ports          both           half the period (shift at 100 MHz)
``rst_n``           none           asynchronous, synchronized inside
==================  =============  ===========================================

The project's own constraints find the mean arrival through a script of the sign-off
installation. The hand-off constraints need no such script: they hold the budgets as plain
numbers, with the arrival of one reference register (the one nearest the mean) added to each.
That arrival differs by corner (231 ps at SS and 135 ps at FF on ``clk``), so there is one file
for each mode and corner, ``rcb_func_SS.sdc`` to ``rcb_shift_FF.sdc``, and each is to be used
with the model and the parasitics of its own corner. A single file would put the ports of one
corner about 96 ps off. Each file gives its reference registers and their arrivals in its first
lines. For example, ``rcb_func_SS.sdc`` sets the ingress inputs to 777.946 ps late and
214.766 ps early against ``clk`` (530 ps and 0 ps plus the late and early arrival).

In the ``shift`` mode ``scan_en`` is held high, and OpenSTA then drops the rising arc of the
clock gates whose enable it cannot evaluate, leaving their registers unclocked. Our timing reads
the gates' Liberty without the ``when`` condition of that arc. An integrator who times the block's
netlist in the ``shift`` mode should do the same.

Hold at the ports
=================

Every port has a minimum delay of 0 ps outside the block, counted from the same mean clock arrival
as the budgets. The table gives the worst hold slack at each interface's port registers against
that minimum, in the ``func`` mode on the final layout with the sign-off's extraction. An input
slack of 10 ps means that the parent's data may reach the pin up to 10 ps before that minimum. An
output slack is how long after it the block's output still holds its old value.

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

All times are in ps, from the whole sign-off of the clean checkout of a22fcaf (``make paths``
prints the FF column, and record 027 of the runs gives the others). These figures count from a
zero delay outside the block. With a neighbour's register wired straight to each pin, as in the
trial slice, the clock-to-output of that register adds to the input margins, and the spine's
balance moves them too. Section Trial integration gives the margins measured that way.

Resets
======

``rst_n`` may be asserted and released at any time. It must stay low for the minimum length
that the specification gives (section Minimum reset lengths), with ``clk`` and ``hclk`` running:

=================  ================================  ==========================
reset              low for at least                  at 850 MHz and 400 MHz
=================  ================================  ==========================
``rst_n``          6 ``clk`` or 3 ``hclk`` cycles    7.1 ns
``ahb_hresetn``    6 ``hclk`` cycles                 15 ns (13 ``clk`` cycles)
=================  ================================  ==========================

``ahb_hresetn`` must be released on a rising edge of ``hclk``, as the fabric's reset controller
does. While the core domain is in reset the block holds ``l2_link_reset`` high, and L2 must not
count credits until it falls.

Power
=====

The supplies ``VDD`` and ``VSS`` are pins on M9, the vertical straps of the block's own grid.
No signal wire lies above M7, and M8 carries the block's horizontal straps.

===  =======  ==========  ==========  =========================  ================
net  stripes  width (um)  pitch (um)  first stripe, x (um)       y (um)
===  =======  ==========  ==========  =========================  ================
VDD  13       2.4         10.8        8.56 to 10.96              2.151 to 96.399
VSS  13       2.4         10.8        4.96 to 7.36               2.151 to 96.399
===  =======  ==========  ==========  =========================  ================

The stripes repeat every 10.8 um, a VSS stripe 1.2 um west of each VDD stripe. The block has no
other M9, and its stripes stop 2.151 um short of the north and south edges. The LEF blocks all of
M8 and M9 but a column over each stripe, which is open over the die's whole height and 1 um
wider than the stripe on each side (the wide-metal spacing of M9). The cluster's straps land on
the block as follows:

* The cluster's M9 straps may cross the block only on top of the block's pins, exactly 2.4 um
  wide and of the same net. The cluster's M9 grid must therefore run at 10.8 um (or a multiple)
  with the block placed so that its stripes line up, that is, the block's x origin is the
  cluster's VDD stripe edge less 8.56 um, modulo 10.8 um. Any other M9 strap of the cluster that
  would meet the block stops at the keep-out.
* The cluster's M8 straps stop at the keep-out. The M9 straps over the block are joined to them
  by vias north and south of the block, beyond the keep-out.

Release 1.0 blocked M9 across the ends of the stripes, so a strap could reach a pin only by
crossing the blockage. Release 1.1 opens the columns.

The block's own static IR drop stays within 2% of the supply. Note that at the cluster level the
drops of the levels add, so the cluster's budget has to allow for the block's share.

Views
=====

``make handoff`` writes every view from the checkout and checks them. No view is committed.

==============================  ===================================================
view                            contents
==============================  ===================================================
GDS                             the block with the kit's cells and the SRAM boxes
LEF                             abstract: size, pins on their layers, M1 to M9
                                blocked except the M9 supply pins
Liberty, one per corner         SS, TT and FF timing models, each written in a
                                session of its own
netlist                         the final Verilog netlist
SPEF                            parasitics of the final layout as sign-off
                                extracts them
SDC, one per mode and corner    the ``func`` and ``shift`` constraints with the
                                port budgets as numbers
pin order                       edge, order, name, layer and centre of every pin
==============================  ===================================================

The SPEF is extracted from the final DEF exactly as the sign-off extracts it, by OpenROAD's
extraction with the platform's rules and cut resistances, and it equals the sign-off's parasitics
byte for byte apart from the header. Timed with it, the hand-off netlist and constraints give the
sign-off's worst setup and hold slack in every mode and corner of every design within 0.001 ps.
The hand-off check compares the two after each sign-off run and fails beyond 1 ps. Worst slack
in the ``func`` mode from the hand-off views (ps):

====================  ========  =======  ========  =======  ========  =======
design                setup SS  hold SS  setup TT  hold TT  setup FF  hold FF
====================  ========  =======  ========  =======  ========  =======
``rcb``               81.525    23.866   317.916   12.315   376.498   4.513
``rcb`` A1            81.525    23.871   317.950   12.352   376.498   4.512
``rcb-g1000``         73.023    26.313   183.593   14.615   233.936   8.216
``rcb-g1000`` A1      73.023    26.310   185.300   16.323   234.529   8.481
``rcb-l128``          76.949    29.497   297.036   18.265   370.131   8.103
``rcb`` B0            92.603    30.010   298.261   17.553   371.263   7.972
``rcb-g1000`` B0      78.674    33.240   188.315   19.842   241.633   7.748
====================  ========  =======  ========  =======  ========  =======

The sign-off's figures differ from these by 0.001 ps at most, and the ``shift`` mode agrees as
closely.

The models are written from the hand-off netlist and SPEF, one corner at a time, with the
router's timer set to time the inputs of a gate one by one, as OpenSTA does. Note that the
router's timer otherwise takes inputs of a gate that carry one signal as switching together,
which takes up to 10 ps off the early arcs of stacked cells (an OA331x1 on the hold path of
``ahb_hwdata[1]``, an AO332x1 on that of ``ingress0_valid``) and makes the models that much too
pessimistic on hold. The figures of the earlier views and their cause are in runs/ record 033.

The check of ``make handoff`` holds each model to flat timing of the netlist at its corner, for
one register input of each interface and for the latest and earliest clock to output of each
output group. A model may read up to 3 ps or 2% pessimistic and up to 1 ps optimistic. Four
things about the models are worth knowing:

* The clock-to-output arcs leave out the block's 5% on-chip derate, while the setup and hold
  arcs include it. Timed with the same derates as the block (``set_timing_derate`` 0.95 and
  1.05 on cell delays, as in our constraints), the models give the flat figures. Without them
  the latest clock to output reads about 5% early.
* The models read within 3 ps or 2% of flat timing on every boundary path of the trial slice,
  and no port needs an allowance for pessimism. One input of A0 and A1 of the base reads more
  than 1 ps optimistic on hold. An NLDM model gives the parent an input's wire inside the block
  as a capacitance on the pin, without the wire's resistance. The input buffer of ``l2_credit``
  stands 44 um from its pin in A0 and A1, so L2's register that drives the pin sees the whole
  wire's capacitance in the model, where flat timing sees it behind the wire's resistance, and
  reads about 1.2 ps slower. The model is then optimistic for hold and pessimistic for setup
  (model less flat, ps, the ``shift`` mode alike):

  =================  ============================  =====  =====  =====  =====
  port               buffer's distance from pin    check  SS     TT     FF
  =================  ============================  =====  =====  =====  =====
  ``l2_credit``      44 um (input)                 hold   +1.15  +1.05  +0.96
  ``l2_credit``      44 um (input)                 setup  -1.10  -0.91  -0.82
  =================  ============================  =====  =====  =====  =====

  Take these figures off the models' hold slack at this port in A0 and A1. Every other port of
  every design reads within 1 ps optimistic. Outputs need no such care: the output tables are
  written with the wire inside the block, and an output reads within 0.25 ps of flat timing
  however far its buffer stands. B0 places its boundary buffers at their pins (section Stepping
  B0), as the derivative does for its inputs.
* Flat timing of the block inside a parent with OpenSTA, the block's SPEF read under its instance
  (``read_spef -path``), loses every coupling capacitance on a node named after a block pin,
  though it keeps the rest. That is up to 2.0 fF of an L2 output's 4.7 fF in the grade B0, and it
  makes flat timing read those outputs fast. Release 1.7's figures of up to 4.46 ps of optimism
  at outputs came from this, not from the models. Ground the couplings at their own net's node
  before reading the SPEF, as ``slice/ground_couplings.py`` does for the trial slices, and check
  that each net at a block pin holds the two SPEFs' totals (``slice/check_flat_caps.py``; runs/
  record 034).
* The ``rst_n`` arcs carry no bound, since the models leave out its path exceptions. Time
  ``rst_n`` as the asynchronous input it is.

The register files are the kit's abstract ``fakeregfile`` macros. They have no layout, and their
Liberty is typical only, so every figure that rests on them is an estimate.

Scan
====

Sixteen chains of mux-D scan flops: chains 0 to 14 on ``clk`` and chain 15 on ``hclk``. Each
chain runs from ``scan_in[i]`` to ``scan_out[i]``. The scan flops have only an inverted output,
so a chain inverts its data once for each flop. Clock gates open during shift because their test
enable is tied to ``scan_en``. The flow writes the chain orders (``scan_chains.txt``), and
their lengths are:

==========  ========  ==============================================
chains      clock     flops
==========  ========  ==============================================
0 to 14     ``clk``   563 (chains 0, 5 and 10) or 564 (the others)
15          ``hclk``  55
==========  ========  ==============================================

Trial integration
=================

We built a small parent, ``rcb_slice``, from the views of ``make handoff`` alone, as a cluster
integrator would, and timed and routed it (``make slice``, runs/ records 017 and 018). The
figures below come from the slice built on the views of release 1.7. The slice is a trial of the
views and not a product.
The sign-off command does not run on it, and the router's own design rule count stands for DRC.

The integrator's steps were these:

#. Write the parent netlist with the block as one instance, ``u_rcb``. Each of the 1,061
   functional pins meets one register of the neighbour on its edge, wired straight to the pin:
   the cores' registers north (a group for each ingress port, in port order), L2 east and the
   fabric west on ``hclk``. Clocks, reset and scan go to pins of the slice.
#. Read the abstract LEF, the SS model and the GDS. Place the block at (12.096, 10.8), R0, and
   cut the rows 2.16 um around it.
#. Draw the M9 straps at 10.8 um from the block's supply pins, so that 26 of them lie on the
   pins. Build the lower grid with a blockage over the block and its keep-out on M5 to M8, which
   is removed after, and join the M9 straps to M8 with vias.
#. Let the tree builder balance the neighbours against the block's clock tree paths, which
   leaves the gap of section Clock, Balancing the neighbours, in place. ``clk`` enters at the
   south edge below the block's ``clk`` pin and ``hclk`` from the west.
#. Route signals on M2 to M7, with no repair of timing in the flow.
#. Time every boundary path at SS, TT and FF in both modes, once with the block as its model
   and once flat from its netlist and SPEF (read with ``-path u_rcb``), with the block's clocks,
   uncertainty and derates.
#. Repair hold of the slice's own nets at FF with a 5 ps margin.

The slice routed with no overflow and no violation. Every one of the 1,097 signal pins and both
supplies is connected, and each of the 26 supply stripes carries a strap of its net of exactly
its width. Vias join each strap to the M8 of its net south of the block (VSS at y 3.0 to 4.6 um,
VDD at 5.8 to 7.4 um) and north of it (VDD at 113.8 to 115.4 um, VSS at 121.8 to 123.4 um), with
the block from y 10.8 to 109.35 um.
OpenROAD's ``check_power_grid`` passes for VDD and VSS.

.. figure:: slice_north.png
   :width: 600

   The pins of ingress port 0 in the trial slice (clean checkout of 85ebe44), signals only. The
   M5 wires leave the block's edge at the bottom, drop to M3 within the keep-out and run north to
   the first rows of the cores' registers.

The worst boundary slack of each interface, flat, is given below in ps. The hold figures are
before the repair and include the gap of section Clock, Balancing the neighbours.

=================  ============  =======  =======
interface          setup at SS   hold TT  hold FF
=================  ============  =======  =======
ingress inputs     653.5         56.3     36.6
ingress outputs    793.5         66.2     43.6
``l2_credit``      864.5         88.5     60.3
L2 outputs         828.7         48.5     29.2
AHB inputs         1844.8        62.2     42.5
AHB outputs        2136.8        41.3     27.5
=================  ============  =======  =======

The ``shift`` mode gives the same hold figures. Flat hold at FF is positive on all 1,014 timed
boundary paths in both modes, the worst 27.48 ps at ``ahb_hresp``, and the slice's own paths hold
at FF with 6.75 ps or more. The inputs gain the clock to output of the neighbour's register over
the zero delay of section Hold at the ports and lose the gap of 9.6 ps at FF, so they keep
36.6 ps. This replaces the estimate of release 1.0, which took hold in flat timing as 4 to 6 ps
worse than the block alone.

The slice's model check times the 1,014 boundary paths for setup and hold with the models and
flat, in both modes and at every corner, and holds each model to flat timing within 3 ps or 2%
and 1 ps of optimism. It first checks that the flat session holds every capacitance of both
SPEFs at the block's pins (section Views). Every path of the base is within 3 ps or 2%. The most
optimistic is the hold of ``l2_credit`` (+1.15 ps at SS) and the most pessimistic its setup
(-1.10 ps at SS), and only ``l2_credit``, the port of section Views, reads more than 1 ps
optimistic.

The hold repair at FF added no cell in the slice of any of the seven designs, and each slice ends
in ``SLICE TRIAL PASS``: its pins, routing, straps, model check and their bad inputs all pass
(``make slice``, ``slice-a1``, ``slice-g1000``, ``slice-g1000-a1``, ``slice-l128``, ``slice-b0``
and ``slice-g1000-b0``).

The trial found these faults in the notes and views of release 1.0, now mended:

* The LEF blocked M9 across the ends of the supply stripes, so the cluster's straps could not
  land on them from M8 without crossing the blockage. The router counted 104 M9 shorts.
* The north pins are on M5 only, not on M5 and M7.
* An M8 strap of 1.6 um does not fit in the keep-out, because of the wide-metal spacing.
* A tree builder that reads the clock tree paths balances against the early path, not the mean.
* The model differences given were those of an older layout.

Speed grade rcb-g1000
=====================

The grade ``rcb-g1000`` is the same block for a cluster whose core clock runs at 1.0 GHz:
``clk`` 1.000 ns at SS, ``hclk`` 2.5 ns, both 10 ns in ``shift``. It has the same RTL, function,
outline, pins and pin order; synthesis and layout are its own (``make finish-g1000``), and
``make handoff-g1000`` writes its views to ``build/handoff_g1000`` and checks them as the base's.
Its figures come from the grade's layout in the clean checkout of a22fcaf (runs/ record 027) and
the trial slice on its views.

What is the same
----------------

* Outline, keep-out, pin shapes, pin layers and pin order. The grade's abstract LEF is byte for
  byte the base's (sha256 6410b4ba42e0), and its pin order file is equal to ``handoff/rcb_pins.txt``;
  ``make handoff-g1000`` compares both and rejects a moved pin and a swapped order. The
  sign-off of the grade holds pins, pin order and outline to the base's final layout.
* Supply pins and the grid: the section Power holds as written.
* Port budgets, in absolute time: ingress 530 ps, L2 590 ps, AHB 1.0 ns on ``hclk``, counted
  from the mean clock arrival at the block's registers. Scan ports in ``func`` take half the
  core period, 500 ps.
* The scan chains: sixteen, of 563 or 564 flops on ``clk`` and 55 on ``hclk``.
* The views' forms and the check of section Views, and the register files' estimates.

What differs
------------

Clock latency in the grade's models and the sign-off's mean register arrival (ps):

======  =====  ===============  ===============  ================  ================  ============
corner  clock  min at 0 ps      max at 0 ps      min at 20 ps      max at 20 ps      mean arrival
======  =====  ===============  ===============  ================  ================  ============
SS      clk    202.5            241.1            208.3             246.9             228.9
SS      hclk   50.0             53.6             55.8              59.4              58.6
TT      clk    149.4            179.2            154.8             184.6             168.3
TT      hclk   37.6             40.2             43.1              45.7              43.2
FF      clk    117.3            143.9            122.1             148.6             134.3
FF      hclk   30.6             32.6             35.3              37.3              34.6
======  =====  ===============  ===============  ================  ================  ============

The mean arrival of ``clk`` is 2.5 ps earlier at SS than the base's and the spread from early to
late is 39 ps at SS (the base's 40). The hand-off constraints give the grade's own reference
registers. At SS in ``func``, ``clk`` counts from ``g_ingress[0].u_fifo.g_entry[2].beat[52]``
(late 246.7 ps, early 211.0 ps), so the ingress inputs are 776.730 ps late and 210.985 ps early.
Use the grade's files with the grade's models only.

Hold at the ports at FF, ``func``, against the zero delay outside (``make paths-g1000``, ps):

=================  ======  ======
interface          grade   base
=================  ======  ======
ingress inputs     11.6    4.5
``l2_credit``      20.7    19.0
AHB inputs         15.5    13.3
ingress outputs    70.5    73.2
L2 outputs         59.6    62.9
AHB outputs        46.4    50.6
=================  ======  ======

Resets at 1.0 GHz and 400 MHz, by the rules of the specification (section Minimum reset
lengths) with *Tc* = 1.000 ns:

=================  ================================  ==========================
reset              low for at least                  at 1.0 GHz and 400 MHz
=================  ================================  ==========================
``rst_n``          6 ``clk`` or 3 ``hclk`` cycles    6.0 ns (2 *Th* + *Tc*)
``ahb_hresetn``    6 ``hclk`` cycles                 15 ns (15 ``clk`` cycles)
=================  ================================  ==========================

At 1.0 GHz six ``clk`` cycles are exactly 2 *Th* + *Tc*, with no time to spare: count the
``rst_n`` length in ``clk`` cycles at the block's pin, or take the three ``hclk`` cycles. The
bench's core_reset and reset_both runs apply six cycles at 1.000 and at 1.002 ns.

Model differences. The grade's models read within 3 ps or 2% of flat timing on every boundary
path of its trial slice, and at most 1 ps optimistic, with no allowance: the most optimistic is
the hold of ``l2_credit`` (+0.85 ps at SS) and the most pessimistic its setup (-0.89 ps at SS).
Release 1.7 listed two L2 outputs at up to +1.37 ps; that came from the slice's flat timing,
which lost the couplings at the block's pins (section Views), and not from the models.

Power on the sign-off's workload: 62.12 mW at TT against the base's 55.31 mW (register files
49.44 mW), leakage 0.816 mW at TT and 1.107 mW at SS (base 0.802 and 1.002). Static IR drop
1.01% of the supply on the worst rail with the stated SRAM power, 1.05% with it scaled to
1.0 GHz (an estimate). SLVT is 3.37% of the logic cells (base 3.49%).

Trial slice at 1.0 GHz
----------------------

``make slice-g1000`` builds the trial slice of section Trial integration from the grade's views,
with the slice's core clock at 1.000 ns and its scan and crossing bounds to match. All 1,097
signal pins and both supplies are connected, with no overflow and no violation, and 26 of 26
straps are landed and joined. Flat, before the parent's repair (ps):

=================  ============  =======  =======
interface          setup at SS   hold TT  hold FF
=================  ============  =======  =======
ingress inputs     543.9         61.1     41.7
ingress outputs    718.2         55.6     35.4
``l2_credit``      669.4         94.8     61.9
L2 outputs         681.0         43.5     26.7
AHB inputs         1862.6        67.1     44.2
AHB outputs        2151.8        34.5     23.3
=================  ============  =======  =======

The ``shift`` mode gives the same hold figures. Flat hold at FF is positive on all 1,014 boundary
paths in both modes, the worst 23.34 ps at ``ahb_hresp``, and the slice's own paths hold at FF
with 6.70 ps or more. The hold figures include the gap that the tree builder left (section Clock,
Balancing the neighbours).

Spare cells and metal-only changes
==================================

From release 1.3 on, both designs carry spare cells in their base layers, so that a fault found
after the base layers are made can be mended by a change of the metal layers alone. The spares
do nothing until a change uses them: every input is tied inside its cluster, no output is
connected, and the flops are clocked but hold a constant 0. They are ``dont_touch``, so the
flow's repairs neither use nor remove them.

Map and mix
-----------

``make handoff`` writes the spare map, ``rcb_spares.csv``, with the other views: one row for each
spare cell with its instance, master, cluster and the lower-left corner of its placed cell in um.
Each design has 54 clusters of the same 16 cells, 864 cells in all, about 2% of the placed logic
cells (1.98% in the base, 1.96% in the grade). Every name starts with ``spare_``, then the
cluster (``c00`` to ``c53``) and the kind, for example ``spare_c13_flop0``.

=========  ========================  ============================================================
kind       master                    inputs tied to
=========  ========================  ============================================================
``inv1``   ``INVx1_ASAP7_75t_R``     low
``inv2``   ``INVx2_ASAP7_75t_R``     low
``buf2``   ``BUFx2_ASAP7_75t_R``     low
``buf4``   ``BUFx4_ASAP7_75t_R``     low
``nand2``  ``NAND2x1_ASAP7_75t_R``   high (A, B)
``nor2``   ``NOR2x1_ASAP7_75t_R``    low
``and2``   ``AND2x2_ASAP7_75t_R``    high (A, B)
``or2``    ``OR2x2_ASAP7_75t_R``     low
``xor2``   ``XOR2x2_ASAP7_75t_R``    low
``ao21``   ``AO21x1_ASAP7_75t_R``    high (A1, A2), low (B)
``oa21``   ``OA21x2_ASAP7_75t_R``    high (A1, A2), low (B)
``ao22``   ``AO22x1_ASAP7_75t_R``    high (A1, A2), low (B1, B2)
``flop0``  ``SDFHx1_ASAP7_75t_R``    low (D, SI, SE); CLK on a leaf of ``clk``
``flop1``  ``SDFHx1_ASAP7_75t_R``    low (D, SI, SE); CLK on a leaf of ``clk``
``tiehi``  ``TIEHIx1_ASAP7_75t_L``   drives the cluster's net ``spare_cNN_high``
``tielo``  ``TIELOx1_ASAP7_75t_L``   drives the cluster's net ``spare_cNN_low``
=========  ========================  ============================================================

The inputs of the AND-like gates are tied high, so that lifting one input from its tie leaves a
buffer (AND2, AO21 on A1, OA21 on B) or an inverter (NAND2) of that input. A NOR2, OR2 or XOR2
with one input lifted is an inverter or a buffer too, since its other input stays low. The AO22
with all four inputs lifted and the inverter of the same cluster on the select makes a 2:1
multiplexer.

The clusters stand on a grid of 8 by 5 above the register files and in two rows in each free
column beside them, kept off the register files' pin edges: a narrow channel gets its column
3.5 um from the back of the next register file, and the wide gap in the middle keeps 7 um from
both pin edges. Every point of the standard-cell rows lies within 20 um (Manhattan) of a spare of
each kind. The worst point is on the west core edge, 17.7 um from a spare flop in the base and
18.1 um in the grade.

What a change may touch
-----------------------

A metal-only change may add, remove and reroute signal wires and vias on M1 to M7 (signals are
routed on M2 to M7; M1 only inside the cells' pins), and connect or disconnect the pins of any
cell, spare or not. It must not add, remove, move, resize or flip any cell, filler or tap, or
touch the supply grid (the M1 rails and the straps on M5 to M9), the pins or the outline. The
trial's sign-off holds exactly this with its ``[frozen]`` table (``base_layers``, ``pins``,
``pin_order``, ``outline``), and its goals allow no added, removed or moved cell. A change that
alters the logic is proved by equivalence with the netlist it starts from.

The stage is ``flow/eco.tcl``, run on the routed database of either design (``make eco-trial``
and ``make eco-trial-g1000`` for the trials). The patch in ``eco/`` lists the edits:
``eco_net`` makes a net, ``eco_connect`` moves a pin onto a net (taking a spare's input off its
tie), and ``eco_lift`` takes a pin off its net. The stage stops before routing if a lifted input
is left floating.

Drive over long wires
---------------------

The spares are small cells. A spare that must drive a long wire should be the BUFx4, or a
chain of spares from clusters along the way, because the slew of the small ones grows fast with
the load. Driving the capacitance of a wire on M4 plus 1.5 fF of pins, at SS with a 20 ps input
slew (lumped load, so the wire's own resistance adds about 19 ps at 100 um):

========  ===================  ===================  ===================
kind      20 um, delay / slew  50 um, delay / slew  100 um, delay / slew
========  ===================  ===================  ===================
INVx1     45 / 78              81 / 158             141 / 291
INVx2     27 / 41              45 / 80              76 / 147
BUFx2     44 / 43              62 / 83              92 / 149
BUFx4     50 / 29              59 / 49              71 / 81
AND2x2    47 / 45              66 / 84              96 / 151
========  ===================  ===================  ===================

All times are in ps. Note that the INVx1 passes 150 ps of slew at about 50 um.

Spare flops
-----------

Each spare flop is clocked from the nearest free-running leaf of ``clk``, that is, a leaf net of
the tree that clocks registers only and lies behind no clock gate. The flops join their leaves
after the tree is built and after the register files' clock buffers are placed against the
earliest register arrival, so they never set that arrival. Their clock pins add a little load to
43 leaves in the base and 30 in the grade. At SS the base's skew is 34.3 ps with the spare flops
and 29.9 ps without them, the grade's 36.7 and 34.4 ps.

A change that uses a spare flop for a register on ``clk`` can take the CLK pin to the leaf of
the register it joins, as the trials do, or leave it on its own leaf. A register on ``hclk`` or
behind a clock gate needs its CLK pin moved to that clock's net, which is a change of metal too.

The spare flops are on no scan chain: D, SI and SE are tied low. A used spare stays off the
chains unless the change inserts it. To do so, take SI from the QN of a flop of a chain on the
same clock, SE from that flop's SE net (``scan_en`` behind its buffers), and move the next flop's
SI to the spare's QN. The chain is then one flop longer, its data inverts once more (each flop
has only QN), and the chain order and the test patterns must be written again. A spare flop left off the
chains is not scanned: the test can neither load nor read it directly, so faults on its own
inputs are found only through the logic that it drives.

Trials
------

The trial patches, ``eco/rcb_trial.eco`` and ``eco/rcb_g1000_trial.eco``, keep the function and
use what a real fix needs: an inverter pair from spares inserted in one net, an AND2 with one
input lifted from its tie acting as a buffer in another, and a spare flop that clones a register
of high fanout, with the same D and clock, and takes about half of its loads. In the base the
clone is of ``u_bank1.g_lane[3].u_add.s4_leading_zeros[4]`` (24 loads, 12 moved), in the grade of
``u_bank1.g_lane[1].u_add.s4_leading_zeros[0]`` (34 loads, 16 moved). The scan load of the
original stays on it.

Both trials end in SIGNOFF PASS with nothing pending, on the designs' locked limits: no cell
added, removed or moved, base layers, pins, pin order and outline unchanged, 14 nets rerouted in
the base and 13 in the grade, and every register and output proved equal to the start's netlist.
The worst setup at SS and hold at FF stay those of the start (+81.5 and +4.5 ps in the base;
+72.5 against +73.0 and +8.2 ps in the grade). Where the spares were put in, they cost 24 to
32 ps of setup at SS and give 4 to 14 ps more hold at FF. The D input of a cloned register loses
13 to 15 ps of setup at SS, because its net now also drives the clone's D pin, and the clone's
D meets hold at FF with 72 ps (base) and 79 ps (grade). Runs/ record 026 gives the figures.

Metal revision A1
=================

Release 1.4 adds revision A1 of both designs beside A0. A1 differs from A0 in one rule: a flush
ends, and flush busy falls, only once L2 has returned every credit of this link, so the
acknowledge tells software that L2 has applied every line of the flush (specification and
interface document, sections Metal revision A1). The change is made in the metal layers alone,
on four spare cells of cluster ``c11`` in each design.

For software
------------

A flush that meets an L2 with its credits at home takes 206 cycles, as in A0, and one whose last
line leaves at the end of the walk takes 207 with a prompt L2. These lengths hold for a flush that
finds the FIFOs empty. Beats waiting there are granted first, which lengthens the flush by the
cycles that their grants take, and its exact length is then free. A flush now lasts as long as L2
withholds a credit, plus four cycles, so a driver that polls flush busy with a time-out must allow
for L2's own latency under load. Nothing else changes: the register map, the ``ready`` and
``l2_req_valid`` timing, the rates and the order of lines are A0's.

For the integrator
------------------

The pins, the pin order, the outline, the LEF and the supply pins are A0's: A1's LEF equals A0's
byte for byte, and its pin order file too. A cluster floorplan built for A0 takes A1 unchanged.
A1 ships its own GDS, netlist, SPEF, Liberty for each corner, constraints and spare map (``make
handoff-a1``, ``make handoff-g1000-a1``). In the base, no table entry of A1's Liberty differs from
A0's by more than 0.01 ps at any corner. The hand-off constraints count their budgets from a
register near the mean clock arrival, and in A1 another register is nearest it, so its budgets
differ slightly from A0's. On ``clk`` they differ by at most 0.04 ps in the base, and in the
grade by 0.08 ps at SS, 1.7 ps at TT and 0.6 ps at FF. On ``hclk`` they are A0's. Its spare
map marks the four spares that A1 uses as ``used``, and the other 860 stay free for later
changes.

==========================  =============================  ==============================
item                        ``rcb``                        ``rcb-g1000``
==========================  =============================  ==============================
spares used                 ``spare_c11_nand2``, ``or2``,  the same
                            ``nor2``, ``inv2`` (cluster
                            c11)
cluster position            x 63.5 to 66.7 um, y 49.7 to   the same
                            50.5 um, between the credit
                            counter and the flush state
                            logic
distance from the credit    about 15 um                    about 34 um
counter
distance to the flush       about 17 um                    about 19 um
state logic
==========================  =============================  ==============================

The change rewires signal nets on M2 to M7 only. The list of GDS layers that differ from A0's is
written with the hand-off (``rcb_gds_layers.txt``). It holds metal and via layers only, and the
check fails if a base layer differs:

=================  ==========================  ====================
design             layers that differ from A0  masks to make for A1
=================  ==========================  ====================
``rcb``            M2 to M6, V1 to V5          10
``rcb-g1000``      M2 to M6, V1 to V5          10
=================  ==========================  ====================

M1 shapes were redrawn where vias to M2 were moved, but the merged M1 geometry is A0's, so the M1
mask stays. Wells, diffusion, poly, gate cut, implants, threshold layers, local interconnect, V0
and M1 are the base layers that A1 keeps.

Trial slices
------------

``make slice-a1`` and ``make slice-g1000-a1`` build the trial slice of section Trial integration
from A1's views, the grade's with the slice's core clock at 1.000 ns as in section Speed grade
rcb-g1000. Both route with no overflow and no violation, reach all 1,097 signal pins on their
own layers, connect both supplies, and land and join 26 of 26 straps.

The models read within 3 ps or 2% of flat timing on every boundary path. The one port that reads
more than 1 ps optimistic on hold is A0's ``l2_credit`` of the base, by about as much (model less
flat, ps, the ``shift`` mode alike):

====================  ====================  =====  =====  =====  =====
design                port                  check  SS     TT     FF
====================  ====================  =====  =====  =====  =====
``rcb`` A1            ``l2_credit``         hold   +1.12  +1.02  +0.93
``rcb`` A1            ``l2_credit``         setup  -1.08  -0.88  -0.80
====================  ====================  =====  =====  =====  =====

The grade's A1 reads at most +0.87 ps (``l2_credit`` hold) and -0.92 ps (its setup), both at SS.
Worst boundary slack of each interface, flat, before the parent's repair (ps):

=================  ============  =======  =======  ============  =======  =======
\                  ``rcb`` A1                      ``rcb-g1000`` A1
-----------------  ------------------------------  ------------------------------
interface          setup at SS   hold TT  hold FF  setup at SS   hold TT  hold FF
=================  ============  =======  =======  ============  =======  =======
ingress inputs     647.1         65.0     41.0     567.3         54.3     34.0
ingress outputs    799.4         58.5     37.4     707.1         67.2     46.4
``l2_credit``      851.8         94.4     63.5     676.0         90.3     58.2
L2 outputs         840.0         43.1     27.5     674.6         47.0     29.6
AHB inputs         1839.8        67.3     46.9     1856.9        65.9     43.4
AHB outputs        2139.2        39.4     26.4     2152.9        33.9     22.6
=================  ============  =======  =======  ============  =======  =======

The ``shift`` mode gives the same hold figures. Flat hold at FF is positive on all 1,014 boundary
paths in both modes, the worst at ``ahb_hresp`` (26.35 ps in the base, 22.59 ps in the grade),
and the slices' own paths hold at FF with 6.75 ps or more. The *L_mean* and gap of both are in
section Clock, Balancing the neighbours.

Figures
=======

The figures in the tables come from the layout of the clean checkout of a22fcaf, with the whole
sign-off of that layout for the mean arrivals. The model differences, the figures of section
Clock, Balancing the neighbours, and those of section Trial integration come from the trial
slices built on the views of release 1.7, and those of section Speed grade rcb-g1000 from the
grade's layout and its slice. They change with each layout, and ``make -f flow/flow.mk
handoff-figures`` prints the tables of pins, spans, latencies, supply pins and scan chains again
from the views in ``build/handoff``.

Derivative rcb-l128
===================

The derivative ``rcb-l128`` is ``rcb`` A1 with 128 lines per bank, held in twelve register files
(specification, section Derivative rcb-l128). For the integrator it is a larger block with the
same ports, pin order, clocks, budgets and supply rules. Its top module is ``rcb_l128``, and the
views are named after it: ``make handoff-l128`` writes ``rcb_l128.gds``, ``rcb_l128.lef``,
``rcb_l128_SS.lib``, ``rcb_l128_func_SS.sdc`` and the others to ``build/handoff_l128`` and checks
them as the base's. ``make handoff-check-cases-l128`` makes the ten bad views of the hand-off check
from the derivative's views, and the check rejects each at its own item.

The numbers of this section are figures from the layout at bcb3a7e, with the whole sign-off of
that layout and the trial slice built on its views. ``make handoff-figures-l128`` prints the
tables of pins, spans, latencies and supply pins again from ``build/handoff_l128``.

What is the same
----------------

* The ports, their layers and shapes, and the order of the pins on each edge. The pin order file
  ``handoff/rcb_l128_pins.txt`` lists the same edge, position, name and layer on every line as
  ``handoff/rcb_pins.txt``, and only the centres differ. The pins lie on the block's own M4 and M5
  tracks, as in section Outline and pins.
* The keep-out of 2.16 um on every side, for the same reasons.
* The port budgets of section Port timing, counted from the mean clock arrival at the block's
  registers, and the asynchronous ``rst_n``.
* The supply rules of section Power. The first VDD stripe starts 8.56 um from the west edge, so the
  rule for the block's x origin against the cluster's M9 grid is unchanged.
* Resets, the ``shift`` mode and the clock gates' ``when`` condition. Scan has sixteen chains, of
  564 or 565 flops on ``clk`` and 55 on ``hclk``.

Flush lengths
-------------

The registers and the flush protocol are those of A1, but each bank's walk now reads 128 lines,
so a flush lasts longer. Software that polls flush busy with a time-out must allow for these
lengths, in cycles of ``clk`` with ``ready`` low, and for L2's own latency as in A1:

==================================================  ==========  ==========
case                                                rcb-l128    ``rcb`` A1
==================================================  ==========  ==========
idle flush, every credit home                       398         206
lines at index 0 and 127, prompt L2                 399         207
one or two credits held                             400         208
three credits held                                  426         234
lines behind held credits                           446         254
first flush after a core reset, credits held        436         244
==================================================  ==========  ==========

A flush lasts the longer of 398 cycles and *c* + 4, where *c* is the cycle in which the last credit
still owed arrives. These lengths hold for a flush that finds the FIFOs empty. Beats waiting there
are granted first, which lengthens the flush by the cycles that their grants take, and its exact
length is then free. The held-credit cases return L2's credits 192 cycles later than
A1's example, to match the longer walk.

Outline and pins
----------------

==========  =====================  =====================
item        rcb-l128 (um)          ``rcb`` (um)
==========  =====================  =====================
die         163.215 x 108.810      147.825 x 98.550
core        158.868 x 104.490      143.478 x 94.230
==========  =====================  =====================

The core is inset 2.16 um on every side, as in the base. Each edge holds the base's pins in the
base's order, north 680, east 298, west 84 and south 35:

==============  =====  =====  ====  =====================
interface       edge   layer  pins  span (um)
==============  =====  =====  ====  =====================
ingress port 0  north  M5     170   x 23.100 to 39.324
ingress port 1  north  M5     170   x 64.812 to 81.036
ingress port 2  north  M5     170   x 82.188 to 98.412
ingress port 3  north  M5     170   x 123.804 to 140.028
L2              east   M4     298   y 7.644 to 70.716
AHB             west   M4     83    y 0.924 to 107.724
scan            south  M5     33    x 65.244 to 97.980
==============  =====  =====  ====  =====================

Each group moved with the die, so a cluster floorplan made for ``rcb`` must route to the new
centres. ``clk`` and ``rst_n`` keep their place at the south-west corner, and ``hclk`` moved up
the west edge with the AHB pins:

=========  =====  =====  ========  ========
pin        edge   layer  x (um)    y (um)
=========  =====  =====  ========  ========
``clk``    south  M5     1.068     0.096
``rst_n``  south  M5     1.452     0.096
``hclk``   west   M4     0.042     54.060
=========  =====  =====  ========  ========

Clock
-----

The spine delivers ``clk`` to the same pin at the south-west corner, and the block's tree is built
from it. At SS its insertion delay is 278.6 ps and its skew 37.2 ps over every sink, register files
included, within the 350 ps and 80 ps of section Clock (``rcb`` A1: 267.9 and 34.3 ps). The
registers alone span 34.3 ps, from 244.3 to 278.6 ps. The register files, whose clock passes a
gate, arrive at 241.4 to 254.6 ps, so only the earliest file lies outside the registers' span,
by 2.9 ps.

Clock latency in the models and the sign-off's mean register arrival (ps):

======  =====  ===========  ===========  ============  ============  ============
corner  clock  min at 0 ps  max at 0 ps  min at 20 ps  max at 20 ps  mean arrival
======  =====  ===========  ===========  ============  ============  ============
SS      clk    212.3        254.8        218.1         260.6         243.0
SS      hclk   25.4         28.8         31.2          34.5          48.0
TT      clk    156.5        189.9        161.9         195.4         179.1
TT      hclk   19.5         22.1         24.8          27.4          33.7
FF      clk    122.5        155.0        127.2         159.7         143.0
FF      hclk   16.0         18.2         20.5          22.6          26.1
======  =====  ===========  ===========  ============  ============  ============

The mean arrival of ``clk`` is 11.6 ps later at SS than the base's, and the early and late paths
lie 42.5 ps apart at SS against the base's 40.4 ps. Note that the mean arrival of ``hclk`` lies 19
to 23 ps above the models' latency at 0 ps at SS, where the base's lies 5 to 9 ps above it.

Section Clock, Balancing the neighbours, gives the derivative's *L_mean* and the gap that a tree
builder reading the models leaves. With its example, a spine whose neighbouring registers see
``clk`` 300 ps after its root at SS must reach the ``clk`` pin of ``rcb_l128`` at about 64 ps.
On ``hclk`` the derivative's slice has its neighbours slightly behind the block, by 1.6 ps at
SS.

Port timing
-----------

The budgets are those of the base, and the hand-off constraints again hold them as numbers, one
file for each mode and corner. The reference registers and their arrivals, given in the first
lines of each file, are the derivative's own:

======  ===================  ====================  ======================================================
corner  ``clk`` late, early  ``hclk`` late, early  ``clk`` reference register
======  ===================  ====================  ======================================================
SS      261.217, 224.708     52.396, 43.656        ``u_bank1.s1_addend[3][30]``
TT      192.272, 165.893     36.607, 30.787        ``u_bank1.s1_addend[2][6]``
FF      153.598, 132.372     28.251, 23.951        ``u_bank0.u_line_buffer.g_entry[1].half_data[1][75]``
======  ===================  ====================  ======================================================

All times are in ps. For example, ``rcb_l128_func_SS.sdc`` sets the ingress inputs to 791.217 ps
late and 224.708 ps early against ``clk``. Use the derivative's files with its own models only.
With the hand-off SPEF they give the sign-off's worst slacks within 0.001 ps, as section Views
gives for every design.

Power
-----

The supplies are M9 pins as in the base, 15 stripes of each net in place of 13:

===  =======  ==========  ==========  =========================  ================
net  stripes  width (um)  pitch (um)  first stripe, x (um)       y (um)
===  =======  ==========  ==========  =========================  ================
VDD  15       2.4         10.8        8.56 to 10.96              2.151 to 106.960
VSS  15       2.4         10.8        4.96 to 7.36               2.151 to 106.659
===  =======  ==========  ==========  =========================  ================

Note that the VDD stripes reach 0.3 um further north than the VSS stripes. The LEF keeps the
columns over them open over the die's whole height.

==================================  ==================  ==================
figure, sign-off                    rcb-l128            ``rcb`` A1
==================================  ==================  ==================
power at TT on the workload         59.62 mW            55.31 mW
of which register files             48.22 mW            44.55 mW
static IR drop, VDD / VSS           0.66% / 0.64%       0.75% / 0.90%
==================================  ==================  ==================

The worst drop is 4.63 mV on VDD and 4.51 mV on VSS, both at the clock buffer
``clkbuf_3_6__f_clk`` (x 117.0 um, y 34.3 um). The block's own share of the cluster's drop budget
is therefore smaller than the base's, although it draws 4.3 mW more.
Leakage is 1.57 mW at TT. The register files' figures rest on their typical Liberty and remain
estimates.

Models against flat timing
--------------------------

The derivative's models read within 3 ps or 2% of flat timing on every boundary path of its trial
slice, and at most 0.37 ps optimistic (``ahb_hrdata[13]`` hold at FF), with no allowance; the most
pessimistic path is the setup of ``ahb_hresp`` at SS, -0.74 ps. Release 1.7 listed
``l2_req_data[164]`` at +1.17 ps; that came from the slice's flat timing, which lost the couplings
at the block's pins (section Views), and not from the models.

In the derivative's placement an input buffer more
than 15 um from its pin is moved to it before repair, so the model lumps no long wire on the pin.
This moves the buffers of ``l2_credit``, ``scan_en`` and ``rst_n``, and the models of
``l2_credit`` agree with flat timing within 0.2 ps in every corner.

Trial slice
-----------

``make slice-l128`` builds the trial slice of section Trial integration in ``build/slice_l128``
from the derivative's views, with the base slice's constraints. The block is placed at
(12.096, 15.12), R0, in a die of 189.594 x 151.2 um, with the base slice's rows to its west and
east. It sits 4.32 um higher than in the base slice because of the slice's M8 grid. The slice's M8
pairs repeat every 10.8 um, and at a y of 10.8 um the taller block's keep-out would end 0.03 um
short of a pair. A cluster whose M8 grid was laid out against ``rcb`` should check its straps
against the derivative's keep-out in the same way.

.. figure:: slice_l128.png
   :width: 600

   The trial slice of ``rcb-l128`` (figures from the layout at bcb3a7e). The cores' registers lie
   north of the block, L2's east and the fabric's west.

The slice routed with no overflow and no violation. All 1,097 signal pins are reached on their
own layers, north 680, east 298, west 84 and south 35, and both supplies are connected. Each of
the 30 supply stripes carries a strap of its net of exactly its width, and vias join each strap to
the M8 of its net south of the block (VSS at y 3.0 to 4.6 um, VDD at 5.8 to 7.4 um) and north of
it (VSS at 132.6 to 134.2 um, VDD at 135.4 to 137.0 um), with the block from y 15.12 to 123.93 um.
``check_power_grid`` passes for VDD and VSS. The slice's bad inputs (a moved pin, a shifted strap
and the abstract of release 1.0) are each rejected at their own item.

Worst boundary slack of each interface, flat, before the parent's repair (ps):

=================  ============  =======  =======
interface          setup at SS   hold TT  hold FF
=================  ============  =======  =======
ingress inputs     622.8         62.6     36.4
ingress outputs    827.3         62.2     39.8
``l2_credit``      859.4         81.7     52.4
L2 outputs         804.6         54.0     33.8
AHB inputs         1848.6        80.0     54.0
AHB outputs        2131.8        45.6     29.1
=================  ============  =======  =======

The ``shift`` mode gives the same hold figures. Flat hold at FF is positive on all 1,014 timed
boundary paths in both modes, the worst 29.05 ps at ``ahb_hresp``, and the worst flat hold at SS
is 72.2 ps on the same port. The ingress inputs and the L2 outputs hold at FF with 36.4 and
33.8 ps, against 36.6 and 29.2 ps in the base slice. The slice's own worst hold at FF, 6.46 ps,
is on a neighbour's own loop.


Stepping B0
===========

Stepping B0 of ``rcb`` and of ``rcb-g1000`` replaces A0 and A1 in the same place of the cluster
(specification, section Stepping B0). Its function is A1's. The top ``rcb``, its LEF and its pin
order equal A0's byte for byte, and so do the outline, the keep-out, the supply pins and the port
budgets. ``make handoff-b0`` writes the base's views to ``build/handoff_b0`` and ``make
handoff-g1000-b0`` the grade's to ``build/handoff_g1000_b0``, with the same names as A0's
(``rcb.gds``, ``rcb.lef``, ``rcb_SS.lib``, ``rcb_func_SS.sdc`` and so on) and the spare maps
``handoff/rcb_b0_spares.csv`` and ``handoff/rcb_g1000_b0_spares.csv``. Both pass the hand-off
check, and ``make handoff-check-cases-b0`` and ``make handoff-check-cases-g1000-b0`` reject the ten
bad views of each at their own items. The
figures of this section come from release 1.8's layouts, their sign-off and the trial slices built
on the views of both.

Release 1.8
-----------

Release 1.8 lays both B0 designs out again. Before repair, every input and output buffer that
stood more than 15 um from its pin moves to it, and repair sizes it for what it then drives (86
buffers in the base, 90 in the grade; runs/ record 034). The input buffer of ``l2_credit``, which
stood 44 um from its pin, now stands 4.3 um from it. Nothing else changes: the RTL, the netlist
from synthesis, the pins, the pin order, the LEF, the outline, the macro placement, the grid, the
spare plan and the tree method are release 1.7's, and the LEF and pin order still equal A0's byte
for byte.

An integrator who took release 1.7's B0 views takes these again: the GDS, the netlist, the SPEF,
the three Liberty models, the six SDC files and the spare map (``handoff/rcb_b0_spares.csv`` and
the grade's, whose cells keep their clusters but moved by up to 3 um within them). The LEF and
the pin order need not be taken again, so floorplans and pin routing made on release 1.7's B0 or
on A0 stand. Timing closed on release 1.7's B0 models should be run again: the models now read at
most 0.23 ps optimistic and 0.61 ps pessimistic against flat timing at any port, and the clock
latencies moved (section Clock and port timing). A metal-only change of B0 starts from release 1.8's spare map.


What changes
------------

Only the inside of the block. Each register file's read and write clocks pass a clock gate of
their own, and every layer was laid out again on A0's floorplan, grid and spare plan. For the
cluster this means:

* Less power and less current on the straps. The sign-off's workload draws 42.53 mW at TT in
  ``rcb`` B0 against 55.31 mW in A1, which is 60.8 mA against 79.0 mA from the 0.7 V supply, or
  about 4.7 mA for each of the 13 VDD stripes. The grade draws 47.15 mW against 62.13 mW (67.4 mA
  against 88.8 mA).
* A new timing model, SDC and parasitics for each corner. The budgets are A0's, but the clock
  arrivals at the block's registers moved by a few ps, so the hand-off constraints hold slightly
  different numbers and each file must be used with the views of its own stepping.
* A new spare map. A metal-only change of B0 starts from ``handoff/rcb_b0_spares.csv`` (or the
  grade's), not from A0's.

Power and drop, from the sign-off at TT on the workload:

=========================  =============  =============  ================  ================
figure                     ``rcb`` B0     ``rcb`` A1     ``rcb-g1000`` B0  ``rcb-g1000`` A1
=========================  =============  =============  ================  ================
power                      42.53 mW       55.31 mW       47.15 mW          62.13 mW
register files             31.72 mW       44.55 mW       34.32 mW          49.44 mW
clock tree                 2.23 mW        2.16 mW        2.66 mW           2.50 mW
registers                  4.82 mW        4.83 mW        5.69 mW           5.64 mW
logic                      3.76 mW        3.76 mW        4.48 mW           4.55 mW
leakage                    0.80 mW        0.80 mW        0.80 mW           0.82 mW
static IR drop, VDD / VSS  0.53% / 0.61%  0.75% / 0.90%  0.79% / 0.88%     0.84% / 1.01%
=========================  =============  =============  ================  ================

The worst drop of the base sits at the tag files (4.24 mV on VSS at ``u_bank1.u_tag``), as in A1.
The grade's sits at the clock buffer of ``u_bank1.u_data_low`` (6.15 mV on VSS), where release
1.7's B0 drew 4.63 mV at its tag file; in the new layout a buffer of the tree stands beside that
file's clock buffer. Release 1.8 moved the base's power by +0.17 mW (the clock tree) and the
grade's by -0.01 mW.
The register files' figures rest on their typical Liberty and remain estimates.

Clock and port timing
---------------------

The spine delivers ``clk`` to the same pin. In the base B0 the tree's insertion at SS is 264.1 ps
and its skew over every sink 36.6 ps (release 1.7's B0: 275.0 and 34.9 ps; A1: 267.9 and
34.3 ps). The files' gates hang on their own buffers, and the files arrive at 227.5 to 249.9 ps
against the registers' 235.3 to 264.1 ps.

Clock latency in the base B0's models and the sign-off's mean register arrival (ps):

======  =====  ===========  ===========  ============  ============  ============  ==============
corner  clock  min at 0 ps  max at 0 ps  min at 20 ps  max at 20 ps  mean arrival  A1 mean arrival
======  =====  ===========  ===========  ============  ============  ============  ==============
SS      clk    200.6        241.3        206.4         247.1         233.1         231.4
SS      hclk   24.4         27.1         30.2          32.9          44.2          58.3
TT      clk    147.9        180.0        153.3         185.4         172.4         169.8
TT      hclk   18.6         20.8         23.9          26.1          31.3          42.7
FF      clk    117.9        145.1        122.6         149.7         138.0         135.3
FF      hclk   15.2         17.1         19.8          21.7          24.4          34.1
======  =====  ===========  ===========  ============  ============  ============  ==============

The mean arrival of ``clk`` is 1.7 to 2.7 ps later than A1's, and a spine balanced for A1 needs
no change for ``clk``. The ``hclk`` tree of the new layout is shorter: its registers see the edge
on average 44.2 ps after the pin at SS, against 57.4 ps in release 1.7's B0 and 58.3 ps in A1
(24.4 and 34.1 ps at FF). A fabric balanced for release 1.7's B0 or for A1 must take ``hclk``
about 14 ps later at SS and 10 ps at FF, or use the *L_mean* of section Clock, Balancing the
neighbours, which gives the *L_mean* and gap of both B0 designs. The hand-off constraints'
reference registers at SS arrive at 251.441 ps late and 214.809 ps early on ``clk`` (release
1.7's B0: 252.064 and 215.194 ps), so ``rcb_func_SS.sdc`` of B0 sets the ingress inputs to
781.441 ps late and 214.809 ps early.

Models against flat timing
--------------------------

Both B0 designs' models read within 3 ps or 2% of flat timing on every boundary path of their
trial slices, and no port reads more than 1 ps optimistic in any mode or corner. No port needs an
allowance. Worst at each corner, model less flat (ps, the ``shift`` mode alike):

====================  ======  ==================================  ====================================
design                corner  most optimistic                     most pessimistic
====================  ======  ==================================  ====================================
``rcb`` B0            SS      +0.21 ``ahb_hwdata[0]`` setup       -0.61 ``l2_req_data[190]`` setup
``rcb`` B0            TT      +0.20 ``ingress3_addr[24]`` hold    -0.46 ``ahb_hrdata[2]`` setup
``rcb`` B0            FF      +0.23 ``ahb_hrdata[3]`` hold        -0.43 ``ahb_hrdata[3]`` setup
``rcb-g1000`` B0      SS      +0.16 ``ahb_hwdata[1]`` setup       -0.58 ``ahb_hrdata[1]`` setup
``rcb-g1000`` B0      TT      +0.14 ``ingress2_addr[20]`` hold    -0.48 ``l2_req_data[4]`` setup
``rcb-g1000`` B0      FF      +0.15 ``ahb_hrdata[19]`` hold       -0.41 ``ahb_hrdata[30]`` setup
====================  ======  ==================================  ====================================

Release 1.7's B0 views read up to 1.66 ps optimistic in the base and 4.46 ps in the grade. At the
outputs that came from the slice's flat timing, which lost the couplings at the block's pins
(section Views). At ``l2_credit`` it came from the input buffer 44 um from its pin, which B0 now
places 4.3 um from it: the port reads -0.06 ps at SS in the base B0 against +1.39 ps before.

Trial slices
------------

``make slice-b0`` builds the trial slice of section Trial integration from the base B0's views, in
``build/slice_b0``, with the block at A0's place in the slice.

.. figure:: slice_b0.png
   :width: 600

   The trial slice of ``rcb`` B0. The cores' registers lie north of the block, L2's east and the
   fabric's west.

The slice routed with no overflow and no violation, all 1,097 signal pins are reached on their
own layers, and each of the 26 supply stripes carries a strap of its net of exactly its width,
joined to the M8 of its net south and north of the block. The slice's bad inputs (a moved pin, a
shifted strap and the abstract of release 1.0) are each rejected at their own item. Worst boundary
slack of each interface, flat, before the parent's repair (ps):

=================  ============  =======  =======
interface          setup at SS   hold TT  hold FF
=================  ============  =======  =======
ingress inputs     637.0         59.1     34.3
ingress outputs    844.8         78.1     54.8
``l2_credit``      881.6         69.3     43.5
L2 outputs         781.2         48.2     29.3
AHB inputs         1841.8        64.6     44.3
AHB outputs        2135.2        40.2     25.0
=================  ============  =======  =======

The ``shift`` mode gives the same hold figures. Flat hold at FF is positive on all 1,014 timed
boundary paths in both modes, the worst 24.98 ps at ``ahb_hresp``, and the slice's own paths
hold at FF with 6.86 ps or more.

``make slice-g1000-b0`` builds the same slice from the grade B0's views, with the slice's core
clock at 1.000 ns as in section Speed grade rcb-g1000. It routes with no overflow and no
violation, reaches all 1,097 signal pins, connects both supplies, and lands and joins 26 of 26
straps. Worst boundary slack of each interface, flat, before the parent's repair (ps):

=================  ============  =======  =======
interface          setup at SS   hold TT  hold FF
=================  ============  =======  =======
ingress inputs     544.1         65.5     42.0
ingress outputs    671.5         69.1     45.2
``l2_credit``      725.5         61.6     42.6
L2 outputs         675.1         36.2     20.2
AHB inputs         1834.3        71.6     48.2
AHB outputs        2155.8        41.9     26.9
=================  ============  =======  =======

The ``shift`` mode gives the same hold figures. Flat hold at FF is positive on all 1,014 boundary
paths in both modes, the worst 20.16 ps at ``l2_req_data[56]``, and the slice's own paths hold at
FF with 6.53 ps or more.
