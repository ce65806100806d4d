# Synthesis of rcb for the ASAP7 slow corner
# Run from the repository root: gatesyn tools/synth.tcl [top [output folder [sources..]]]
# RCB_SYNTH_SDC names the constraints (default: the base design's functional mode)

set top [expr {[llength $argv] > 0 ? [lindex $argv 0] : "rcb"}]
set out [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/synth"}]
if {[llength $argv] > 2} {
    set sources [lrange $argv 2 end]
} else {
    set sources [concat rtl/rcb_pkg.sv [lsort [lsearch -all -inline -not [glob rtl/*.sv] rtl/rcb_pkg.sv]]]
}
file mkdir $out

set_thread_count 4

# Libraries
# LVT comes first, so it sets the units (ps, fF) and gives ties and port buffers.
# The SRAM views are in ns and pF, so they must come last.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeregfile_64x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]
read_lef $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeregfile_64x64.lef
flow_source $platform/setRC.tcl

# Cells the layout can't take
# The platform bars the thin cells (*x1p*, *xp*). Scan flops and clock gates
# come from the layout and the RTL, not from synthesis. DFFHQx4 has no scan
# twin, and no scan flop has an asynchronous reset, so every register must map
# to an LVT DFFHQN that the layout swaps for SDFH.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
    DFFHQN*_R DFFHQN*_SL
}
# The clock gate wrapper instantiates this one, and clock gating stays off,
# so nothing else gets one.
unset_dont_use ICGx1_ASAP7_75t_L
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# Registers
# The sign-off RTL check pairs registers by name, so none may be merged,
# dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops
set_reset_inputs {rst_n ahb_hresetn}

read_rtl -top $top $sources
set sdc [expr {[info exists ::env(RCB_SYNTH_SDC)] ? $::env(RCB_SYNTH_SDC) : "constraints/rcb_func.sdc"}]
read_sdc -read_dir /opt/signoff $sdc

# Synchronizers keep both flops, and the first one feeds only the second
set_dont_touch [get_cells *first_stage*]

# Synthesis times cells 5% later than the layout will, which leaves the
# layout room for its wires.
set_timing_derate -late -cell_delay 1.10

# Signals that reach many register and SRAM pins (the write masks) get their
# buffer trees here, so that the reports carry their delay.
set_layout_estimate -figures {pin_trees 8}

# The stages guide the equivalence check
synthesize -effort high -stages $out/stages

write_netlist $out/$top.v
report_results > $out/$top.results
report_cell_usage > $out/$top.cells
report_checks -path_count 20 > $out/$top.paths
report_estimate -path_count 4 > $out/$top.estimate
write_register_record $out/$top.registers
