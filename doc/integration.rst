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
north       680     ``ingress0_*`` to ``ingress3_*``, port 0 at the west end, on M5 and M7
east        298     ``l2_*``
west        84      ``ahb_*`` and ``hclk``
south       35      ``clk`` and ``rst_n`` at the south-west corner, ``scan_en``, ``scan_in``, ``scan_out``
==========  ======  ==========================================================================

The hand-off carries a pin-order table written from the placed pins (edge, position along the
edge, name, layer and centre). The abstract LEF has the same pins.

Clock
=====

``clk`` enters at the south-west corner, where the cluster spine delivers it. The block's own
tree is built from that pin. Its insertion delay is at most 350 ps at the slow corner, which
matches the neighbouring blocks, and its skew is at most 80 ps over every sink, SRAM clock pins
included. The integrator balances the spine to the pin and takes the block's latency from its
timing model. ``hclk`` enters on the west edge and is asynchronous to ``clk``.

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

Resets
======

``rst_n`` may be asserted and released at any time. It must stay low for the minimum length
that the specification gives (section Resets), with ``clk`` and ``hclk`` running.
``ahb_hresetn`` must be released on a rising edge of ``hclk``, as the fabric's reset controller
does. While the core domain is in reset the block holds ``l2_link_reset`` high, and L2 must not
count credits until it falls.

Power
=====

The supplies ``VDD`` and ``VSS`` are pins on M9. M8 and M9 carry only the grid, and no signal
wire lies above M7, so the cluster's M8 and M9 straps can cross the block. The block's own
static IR drop stays within 2% of the supply. Note that at the cluster level the drops of the
levels add, so the cluster's budget has to allow for the block's share.

Views
=====

``make handoff`` writes every view from the checkout. No view is committed.

==============================  ===================================================
view                            contents
==============================  ===================================================
GDS                             the block with the kit's cells and the SRAM boxes
LEF                             abstract: size, pins on their layers, obstructions
Liberty, one per corner         SS, TT and FF timing models, each written alone
netlist                         the final Verilog netlist
SPEF                            parasitics of the final layout
SDC                             the ``func`` and ``shift`` constraints
pin order                       edge, order, name, layer and centre of every pin
==============================  ===================================================

The register files are the kit's abstract ``fakeregfile`` macros. They have no layout, and their
Liberty is typical only, so every figure that rests on them is an estimate.

Scan
====

Sixteen chains of mux-D scan flops: chains 0 to 14 on ``clk`` and chain 15 on ``hclk``. Each
chain runs from ``scan_in[i]`` to ``scan_out[i]``. The scan flops have only an inverted output,
so a chain inverts its data once for each flop. The chain lengths and orders are written by the
flow. Clock gates open during shift because their test enable is tied to ``scan_en``.
