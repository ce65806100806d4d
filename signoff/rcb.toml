include = "signoff/rcb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/rcb.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

# Own models: the shipped ones lack the LEF's pins
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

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
