Grade rcb-g1000, run 1: synthesis at the grade's clock
======================================================

What changed, and why
---------------------

One change, drawn from the reading of record 020: synthesis of the same RTL with the same script
under the grade's constraints (``clk`` at 1,000 ps), ``make synth-g1000``. The worst adder path of
the released layout was a ripple chain of sixteen FAx1 cells with 958 ps of cells and 3 ps of wire,
28 of its 39 cells already SLVT, and FAx1 has no larger size: only a new structure could take
101.5 ps out of it, and synthesis builds each adder only as fast as its clock needs (it met 1,176 ps
with 2 ps to spare by its own estimate). The layout settings are the base design's
(``flow/config_g1000.mk`` includes ``flow/config.mk`` and changes nothing), with the grade's
constraints at every stage. Commit ae30332; the layout is rebuilt by ``make finish-g1000``.

Synthesis: 36,077 cells (base 35,633), area 6,735.8 um2 (+0.9%), and its estimate of the layout
missed 1,000 ps by 11 ps on an L2 output (``u_drain.l2_req_data[142]``), which the layout buffers.

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - grade (1.000 ns)
     - base (1.176 ns), same flow
   * - placement, ideal clocks, SS (flow's ``timing`` target, estimated wires)
     - +48.3 ps setup, +16.4 ps hold
     - +20.9 ps setup, +15.6 ps hold
   * - after the tree and its repair (``post_cts.tcl``, placement wires)
     - +71.9 ps setup, +9.9 ps hold
     - +90.1 ps setup, +10.0 ps hold
   * - after global routing and its repair (the router's own estimate)
     - +58.8 ps setup, +10.1 ps hold
     - +61.8 ps setup, +10.2 ps hold
   * - global route
     - 2 gcell edges 1 track over the adjusted capacity, with free tracks
     - 3 gcell edges 1 track over the adjusted capacity, with free tracks
   * - detailed route
     - 0 violations
     - 0 violations
   * - sign-off, setup at SS, ``func``
     - +66.7 ps
     - +74.5 ps
   * - sign-off, hold at FF
     - +8.9 ps
     - +8.9 ps

The repair after the tree resized 14,181 cells, inserted 443 buffers and removed 288, and added
2,779 hold buffers; the one after global routing resized 1,380 cells for area and added 1,136 hold
buffers. The final layout has 4,076 hold buffers (base 3,569, +14%) and 43,537 logic cells
(base 42,628), of which 1,913 SLVT (4.39%; base 3.71%).

The sign-off figures are those of ``signoff run signoff/rcb_g1000.toml --only slack,clocks`` on
this layout; record 022 gives the whole sign-off. Port registers stand within 10.1 ps of the mean
clock arrival at SS (7.6 ps at TT, 7.3 ps at FF), against the grade's 50 ps.

The clock was met at the first run, so no second or third attempt was made. Steps 2 and 3 of
record 020's plan (the capture clock's early arrival on the adder and loop paths, and the hold
buffers on setup paths) were left as they are.

A layout built by mistake
-------------------------

While this run stood, a picture of the grade was asked of the flow without the grade's netlist
(``make -f flow/flow.mk picture FLOW_VARIANT=g1000`` in place of the main Makefile's target). The
flow copied the base netlist, which was newer, into the grade's variant and rebuilt its layout
from it under the grade's constraints, while a whole sign-off of the grade was reading it. That
sign-off was discarded. The flow now compares the netlist and constraints of a variant by content
(commit 5bf91ce), and ``make picture-g1000`` gives the grade's picture. Rebuilt from its own
netlist, the layout came back with the same cells and threshold voltages (43,537 logic cells,
4.39% SLVT).
