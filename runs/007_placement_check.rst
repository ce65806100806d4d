Placement check
===============

The place target now ends with a check of the placed database
(``flow/check_place.tcl``) that fails make on any of these:

* a warning or error while the constraints of either mode are read, such as
  a port that a constraint names and the netlist lacks,
* an endpoint that check_setup finds untimed or unclocked and that no path
  delay covers (``rst_n`` into its synchronizer is timed by set_max_delay),
* an illegal cell placement (check_placement),
* a register file that is not fixed, leaves the core, is off the
  manufacturing grid or overlaps another,
* a supply pin that is not on a net of its kind, or a supply net whose
  shapes do not all connect.

Its first run, on the first placement with the scan port buffers (before
commit df0ea0f), found 64 supply pins off their nets. They were those of the
new buffers, which the stitch created after the flow's last global
connection. The stitch of commit df0ea0f connects them itself, and the check
reads 0 faults on the placement of commit 120a562.

It was seen to fail on both bad inputs in ``tests/cases/placement``
(``make -f flow/flow.mk place-check-cases``):

.. code-block:: text

   FAULT unmatched: [WARNING STA-0366] port 'ingress4_valid' not found.
   FAULT unmatched: [WARNING STA-0440] set_output_delay: l2_credit is left out: it is of the kind input.
   FAULT unmatched: Warning: There are 55 unclocked register/latch pins.
   FAULT check_placement: DPL-0033
   FAULT macros u_bank1.u_data_low.u_ram and u_bank1.u_tag.u_ram overlap
   FAULT supply pin g_ingress\[0\].u_fifo.g_entry\[0\].beat\[0\]$_DFFE_PP_/VDD is not on a POWER net
   FAULT power grid of VDD: PSM-0069
   placement check: 8804 faults   (unmatched.sdc)
   placement check: 4 faults      (faulty layout)

==========================  ===========  ===============  ==============
Placement check             placed       unmatched.sdc    faulty layout
==========================  ===========  ===============  ==============
Constraint warnings         0            2                0
Untimed, unclocked pins     0            8,801            0
Placement, macro faults     0            0                2
Supply faults               0            0                2
make                        passes       fails            fails
==========================  ===========  ===============  ==============

The placed netlist (``3_place.v``) is written beside ``3_place.def`` without
taps and fill, and ``make equiv`` proved it equal to the RTL in 8 s. The
manufacturing grid test has not been seen to fail, since the bad layout moves
the memory by a whole micron.
