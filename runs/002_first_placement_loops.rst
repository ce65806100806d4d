First placement and the single-cycle loops
==========================================

The specification asks for two paths to close in one cycle with no
exception: the hazard check of a bank's next beat and the ready that it
drives back through the allocator to the four ingress heads, and the SRAM
read into the S1 forward select. The design review (R9) put the loop at about
1,015 ps of the 1,176 ps period, estimated, and asked for a record of the
first placement. The flow's ``timing`` target reports both paths at the slow
corner, with scan flops in place (``make -f flow/flow.mk timing STAGE=3_place``).

The report of the first such placement (commit 97d4d80) was not kept. The
figures below are from the placement of commit 120a562, with ideal clocks and
placement parasitics, and from the routed block of the same commit with
extracted parasitics.

.. code-block:: text

   Startpoint: u_allocator.g_bank[0].g_stage[5].entry[29]$_DFFE_PP_
   Endpoint: u_bank0.s0_beat[17]$_DFFE_PP_
     22   24.1   56.6   45.2  592.3 v rebuffer2001/Y (BUFx5_ASAP7_75t_L)
     34   26.3   93.7   80.3  672.6 ^ _39765_/Y (INVx5_ASAP7_75t_R)
                             866.9   data arrival time
                             236.6   slack (MET)

=========================================  =========  ==========
Path, SS, slack in ps                      placed     routed
=========================================  =========  ==========
Heads and stage copies to bank S0          236.6      214.4
Heads and stage copies back to the heads   237.1      196.3
Data memory read (rdata_out) onward        496.2      708.7
Tag memory read onward                     218.0      195.1
Worst setup slack of the block             25.1       91.3
=========================================  =========  ==========

Both loops close with about 200 ps to spare, so the central placement of the
allocators and stage copies holds. The worst paths of the block are in the
third adder stage, not in the loops. The sign-off of the routed block gives
+73.6 ps at SS on ``u_bank1.g_lane[3].u_add.s3_aligned[2]`` to
``s4_leading_zeros[0]`` (record 006).

The flow's timing target reads the constraints that the stage wrote, at the
slow corner alone, so its hold figures differ from the sign-off's.
