Setup margin at SS: the repair after global routing
===================================================

The worst setup slack at SS fell from +73.6 ps on the layout of 120a562 to +24.4 ps on the layout
of 5ebbe20, and record 009 left the drop untraced. Both layouts were rebuilt from their commits
(the old one came back at +73.6 ps in ``signoff run --only slack``), and ``make paths`` reported
the worst path of each group from the sign-off's own extraction at SS.

The worst path moved between two stages of the lane adders. On 120a562 it ran from ``s3_*`` to
``s4_leading_zeros`` (the 28-bit add, 38 cells of FAx1 and MAJx2). On 5ebbe20 it ran from the
bank's ``addend`` register to ``s3_aligned`` (exponent compare and alignment shift, 28 cells).
Neither path has a wire problem, and the cells of each lie within 12 um of each other:

==================  ==========================================  ==========================================
                    120a562                                     5ebbe20
==================  ==========================================  ==========================================
worst path          ``u_bank1.g_lane[3].u_add.s3_aligned[2]``   ``u_bank0.addend[1][0]`` to
                    to ``s4_leading_zeros[0]``                  ``u_bank0.g_lane[1].u_add.s3_aligned[1]``
slack               +73.6 ps                                    +24.4 ps
cells on the path   38                                          28
cell delay          933.1 ps                                    985.6 ps
wire delay          1.6 ps                                      2.7 ps
largest fanout      3                                           13
clock at launch     268.6 ps                                    246.8 ps
clock at capture    229.2 ps                                    215.1 ps
place (um)          x 95 to 101, y 57 to 62                     x 15 to 27, y 45 to 48
==================  ==========================================  ==========================================

Every adder stage lost slack at once (S2 to S3 from +99.8 to +24.4 ps, S3 to S4 from +73.6 to
+44.1 ps, S4 to the sum from +240.3 to +115.7 ps), and the cell delay grew where the wires did
not, so we looked at what sized the cells. The repair after global routing decided it. On 5ebbe20
it started at +58.3 ps in its own estimate and resized 2,138 cells (189 up, 383 down, 1,566 to a
slower threshold voltage) to recover area on paths that met, which is allowed down to the setup
margin, then 0 ps. It ended at +11.4 ps. On 120a562 the same step started at +42.6 ps, found
nothing that it could recover, and kept every cell::

    5ebbe20    0 |  0 |    0 | ... |  58.322 | 0.0 | 0 | u_bank0.g_lane[0].u_add.sum[2]
           final |  0 | 2138 | ... |  11.386 | 0.0 | 0 | u_bank0.g_lane[1].u_add.s3_aligned[1]
    120a562    0 |  0 |    0 | ... |  42.577 | 0.0 | 0 | g_ingress[2].u_fifo.head_beat[95]
           final |  0 |    0 | ... |  42.562 | 0.0 | 0 | g_ingress[2].u_fifo.head_beat[95]

The drop was therefore not in the floorplan, the pins or the placement, whose paths kept their
wire delay, but in the repair's margin: with 0 ps in hand, the final slack depends on how much
area the repair finds to recover. The flow now keeps ``SETUP_SLACK_MARGIN = 50`` (e7449a5). The
repair after global routing then started at +80.5 ps and stopped at +61.8 ps (468 cells resized),
and sign-off read +74.5 ps. No exception was added and no target moved.

Worst setup path by group at SS in the ``func`` mode, from ``make paths`` on the sign-off's
extraction (ps):

===========================  ==========  ==========  =========================
group                        5ebbe20     e7449a5     worst path after
===========================  ==========  ==========  =========================
adder stages                 +24.4       +74.5       S3 to S4, bank 1 lane 1
allocator loop               +112.8      +162.9      ingress 2 head to ingress 0 head
SRAM reads (estimate)        +151.1      +211.2      tag read to ``augend``, bank 0
input ports                  +146.7      +156.4      ``ingress2_valid``
output ports                 +276.3      +268.5      ``l2_req_valid``
crossings hclk to clk        +765.7      +768.4      ``fabric_counter_select``
crossings clk to hclk        +877.9      +929.5      ``reset`` to its fabric synchronizer
===========================  ==========  ==========  =========================

Crossings are bounded by a 1,176 ps maximum delay without clock latency, so their figures are far
from the clock's. The SRAM reads rest on the register files' typical-only Liberty and are
estimates. Hold at FF went from +8.3 to +8.9 ps, the repair after the tree and after global
routing inserted 3,569 hold buffers in all, and the SLVT share rose from 3.2% to 3.7% of 42,628
logic cells.

The whole sign-off of the final layout is in a later record. ``make paths`` was run on the
sign-off folders of ``--only slack`` runs here, not of whole runs.
