# Stepping B0 of rcb: the register files clocked per port, and A1's function
# in the RTL. Its RTL and bench are the patched copy in build/b0 (A1's
# patches, then steppings/b0), and its layout is the flow's variant b0 on the
# base design's outline, pins, grid and spare plan.
include = "signoff/rcb.limits.toml"
name = "rcb-b0"
design = "build/b0/design.json"
patience = 3

[vars]
layout = "build/flow/results/asap7/rcb/b0"

[files]
synth = "build/synth_b0/rcb.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# B0 is a drop-in part for A0 and A1
[frozen]
start = "signoff/frozen/rcb_release_1_2.def"
keep = ["pins", "pin_order", "outline"]
reason = "B0 replaces A0 and A1 in the cluster's floorplan, so it keeps the released outline, pin shapes and pin order"

# With the files' clocks gated, the workload's power is at least 18% below A0's 55.31 mW
[[goal]]
figure = "power_mw"
max = 45.0

# Own models: the shipped ones lack the LEF's pins
[[macro]]
name = "fakeregfile_128x64"
model = ["build/b0/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/b0/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rcb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcb_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_control.u_reset_sync.first_stage"]
reason = "rst_n is asynchronous at the pin and is synchronized to clk before use"

[[crossing]]
scheme = "reset"
from = ["u_core_control.reset"]
reason = "the fabric sees the core in reset through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.fabric_counter_request", "u_ahb_slave.fabric_enable", "u_ahb_slave.fabric_flush_request", "u_core_control.core_enabled", "u_core_control.core_init_busy", "u_core_control.counter_acknowledge", "u_core_control.flush_acknowledge"]
reason = "enable and status levels, and the request and acknowledge wires of the four-phase flush and counter handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.fabric_counter_select"]
to = ["u_core_control.counter_holding"]
reason = "the counter select is loaded before the counter request rises and is held while it is high; the holding register loads on the synchronized rising request"

[[crossing]]
scheme = "qualified"
from = ["u_core_control.counter_holding"]
to = ["u_ahb_slave.counter_data"]
reason = "the holding register is loaded only on a new request and is taken while the synchronized acknowledge is high"

# Inputs that carry nothing the block needs
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]", "ingress0_addr[0]", "ingress0_addr[1]", "ingress0_addr[2]", "ingress0_addr[3]", "ingress1_addr[0]", "ingress1_addr[1]", "ingress1_addr[2]", "ingress1_addr[3]", "ingress2_addr[0]", "ingress2_addr[1]", "ingress2_addr[2]", "ingress2_addr[3]", "ingress3_addr[0]", "ingress3_addr[1]", "ingress3_addr[2]", "ingress3_addr[3]"]
reason = "ahb_htrans[0] only tells SEQ from NONSEQ, which the slave treats alike; the control register has two bits, so write data bits 31:2 are unused; ingress address bits 3:0 are zero for aligned half-sector beats"

# Committed pin order, A0's, and B0's own spare map
[[rebuilt]]
committed = "handoff/rcb_pins.txt"
built = "build/handoff_b0/rcb_pins.txt"

[[rebuilt]]
committed = "handoff/rcb_b0_spares.csv"
built = "build/handoff_b0/rcb_spares.csv"

# Faults of B0. Each adds a patch to the end of its series and remakes the
# copy in build/b0, which the bench reads through design.json.
# The data files' read clock leaves out the flush walk's reads
[[fault]]
patch = "tests/faults/b0_walk_read_unclocked.patch"
build = "make b0-copy"
fails = "bench:run/test=flush"

# The data files' write clock is enabled a cycle late
[[fault]]
patch = "tests/faults/b0_data_write_late.patch"
build = "make b0-copy"
fails = "bench:run/test=workload"
