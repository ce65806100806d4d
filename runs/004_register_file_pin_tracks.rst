Register file pin edges on M5 tracks
====================================

The first routed layout had 438 router markers, all at the pins of bank 0's
low data memory. The register files were placed flush with the channel at
arbitrary x, so the M5 tracks fell inside their pin edge. The router then
dropped onto each M4 pin a via whose M4 enclosure came within spacing of the
memory's own M4 supply pins. The fix moves each memory so that its pin edge
lies on an M5 track, and a via onto a pin sits on the pin's outer edge
(``flow/macros.tcl``, commit 6b3176c).

We routed the old placement again at commit 2cf9b73
(``FLOW_VARIANT=off_track MACRO_PLACEMENT_TCL=`` the macro script of commit
2002c6a). It gave 444 markers, again at bank 0's low data memory:

.. code-block:: text

   242 violation type: Metal Spacing
    98 violation type: Lef58SpacingEndOfLine
    50 violation type: Lef58EolKeepOut
    49 violation type: Corner Spacing
     5 violation type: Cut Spacing
   bbox = (30.8840, 2.5200) - (30.9010, 2.5440) on Layer M4

=============================  ==============  ==============
Routed, SS (flow estimate)     pins off track  pins on track
=============================  ==============  ==============
Router markers                 444             0
Global route overflow          3               1
Worst setup slack              +62.9 ps        +91.3 ps
Design area less macros        6,499 um2       6,449 um2
=============================  ==============  ==============

The on-track column is the layout of commit 120a562. Every register file now
lies on a track, and the sign-off's routing check reads 0 markers.
