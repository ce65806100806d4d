Hold margin of the block
========================

Flat timing at the top reads hold inside a block 4 to 6 ps worse than the
block alone, so the block keeps a hold margin (``HOLD_SLACK_MARGIN``). The
first layout flow kept 20 ps, and the repair after the clock tree then added
6,621 hold buffers, nearly three times the count at 10 ps. Most went on the
scan paths, where a flop's QN feeds the next SI with almost no wire. With
10 ps the count fell to 2,402 (commit 8f49e93). The reports of those two
runs were not kept.

We repeated the comparison at commit 2cf9b73 on the current netlist
(``FLOW_VARIANT=hold20 HOLD_SLACK_MARGIN=20``, through the clock tree):

.. code-block:: text

   hold_margin_20:  [INFO RSZ-0032] Inserted 6486 hold buffers.
   hold_margin_10:  [INFO RSZ-0032] Inserted 2527 hold buffers.

=============================  ==========  ==========
After the clock tree, SS       20 ps       10 ps
=============================  ==========  ==========
Hold buffers                   6,486       2,527
Worst setup slack (estimate)   +59.6 ps    +49.6 ps
Worst hold slack (estimate)    +20.0 ps    +10.0 ps
Design area less macros        6,689 um2   6,375 um2
Utilization                    61%         59%
=============================  ==========  ==========

The sign-off of the routed block at 10 ps (record 006) has its worst hold at
+7.1 ps at FF and +30.2 ps at SS, so the 4 to 6 ps that flat timing can take
are still covered. A flat run at the top was not made.
