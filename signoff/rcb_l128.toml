# Derivative rcb-l128: the function of A1 with 128 lines per bank in twelve
# register files. Its RTL and bench are the patched copy in build/l128 (A1's
# patches, then derivatives/l128), and its layout is the flow's variant l128.
include = "signoff/rcb_l128.limits.toml"
name = "rcb-l128"
design = "build/l128/design.json"
patience = 3

[vars]
layout = "build/flow/results/asap7/rcb/l128"

[files]
synth = "build/synth_l128/rcb_l128.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Own models: the shipped ones lack the LEF's pins. The derivative's
# return X from a file whose read was not enabled.
[[macro]]
name = "fakeregfile_128x64"
model = ["build/l128/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/l128/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rcb_l128_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcb_l128_shift.sdc"]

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

# Committed pin order and spare map of the derivative
[[rebuilt]]
committed = "handoff/rcb_l128_pins.txt"
built = "build/handoff_l128/rcb_l128_pins.txt"

[[rebuilt]]
committed = "handoff/rcb_l128_spares.csv"
built = "build/handoff_l128/rcb_l128_spares.csv"

# Faults of the derivative. Each adds a patch to the end of its series and
# remakes the copy in build/l128, which the bench reads through design.json.
# The tag initialization resumes at its index after a core reset during it
[[fault]]
patch = "tests/faults/l128_init_resumes.patch"
build = "make l128-copy"
fails = "bench:run/test=core_reset"

# The flush walk goes on through a core reset
[[fault]]
patch = "tests/faults/l128_walk_survives_reset.patch"
build = "make l128-copy"
fails = "bench:run/test=core_reset"
