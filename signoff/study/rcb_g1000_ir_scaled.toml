# Study of the 1.0 GHz grade: static IR drop with the register files' power
# scaled from 850 MHz to 1.0 GHz (3.0 and 2.0 mW times 1.176: 3.53 and 2.35 mW).
# The specification's limits fix the SRAM power at the 850 MHz values, and a
# locked value can't be set twice, so this file stands alone in place of
# including them; it is for `--only ir`, and its figure is an estimate.
kind = "block"
kit = "asap7"
name = "rcb-g1000-ir-scaled"
design = "design_g1000.json"
patience = 3
cells = 96000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.53
macro_mw.fakeregfile_64x64 = 2.35

[files]
synth = "build/synth_g1000/rcb.v"
def = "build/flow/results/asap7/rcb/g1000/6_final.def"
gds = "build/flow/results/asap7/rcb/g1000/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rcb_g1000_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcb_g1000_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]
