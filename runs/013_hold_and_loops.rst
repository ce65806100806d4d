Hold by endpoint class, and the two loops on the final layout
=============================================================

The whole sign-off of the layout of e7449a5 (the same layout as record 010, in a run of its own)
read a worst hold slack of +8.9 ps at FF and a worst setup slack of +74.5 ps at SS. ``make paths``
then sorted the worst paths from the sign-off's own database and extraction into classes. Hold
between ``clk`` and ``hclk`` is not timed (the clocks are asynchronous, and the SDC sets hold
false paths between them), so the synchronizer class holds the paths inside each clock into the
synchronizer stages.

Worst hold slack at FF by endpoint class (ps)::

    class                     func    shift   worst endpoint (func)
    register file inputs      13.1    14.3    u_bank1.u_data_low.u_ram/waddr_in[6]
    scan data inputs (SI)      8.9     9.0    line buffer half_data, Q to the next flop's SI
    ingress input ports       10.7    23.8    ingress1_data[86] to its FIFO entry
    L2 input port             17.3    19.1    l2_credit
    AHB input ports           12.5    12.5    ahb_hsel
    ingress outputs           69.6    67.8    ingress1_ready
    L2 outputs                58.5    71.0    l2_req_data[155]
    AHB outputs               51.0    51.0    ahb_hresp
    synchronizers             11.2    11.2    u_ahb_slave.u_status_sync, Q to the first stage's SI

The worst class is the scan path from one flop's QN to the next flop's SI, which the shift mode
uses and the functional mode still times, since the mux is inside the scan flop. The SRAM inputs
rest on the register files' typical-only Liberty, so their figure is an estimate. The hold at the
port registers of each interface, which the integration notes give to the parent, was read with
``scripts/hold_classes.tcl`` at every corner in the ``func`` mode (ps)::

    interface          SS      TT      FF
    ingress inputs    44.0    24.1    10.7
    L2 input          61.4    31.9    17.3
    AHB inputs        38.2    19.6    12.5
    ingress outputs  152.1   100.3    69.6
    L2 outputs       134.6    86.8    58.5
    AHB outputs      111.3    73.1    51.0

The two loops of the requirements were measured on the same routed and extracted layout at SS,
with no exception on either (ps)::

    loop                                                slack   cells  cell delay  wire delay
    hazard check and grant, head to a bank's S0         +177.1   20     808.2       23.2
    ready back to the ingress heads                     +162.9   20     811.1       14.3
    data SRAM read into the S1 forward select (est.)    +621.7    4     222.0        4.9
    tag SRAM read into the S1 operand (est.)            +211.2   12     639.8       19.7

Record 002 had measured the loops at +214 and +196 ps and the data read at +709 ps on the routed
layout of 120a562, with the flow's own timing script and extraction. Those figures are now
replaced by the ones above, which come from the sign-off's extraction of the final layout. The
read figures rest on the register files' typical-only Liberty, which the SDC derates by 10%, and
are estimates.

Not run: flat timing with the cluster, so the 4 to 6 ps that flat timing is known to take from a
block's hold is not accounted for here beyond the 10 ps hold margin that the repair keeps.
