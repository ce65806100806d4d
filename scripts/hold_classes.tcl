# Worst hold paths of the routed block at one corner and mode, by endpoint class, as JSON

set libs $::env(PLATFORM_DIR)/lib/NLDM
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "FF"}]
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                   OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                   SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $libs/asap7sc7p5t_$group
  }
}
read_liberty $libs/fakeregfile_128x64.lib
read_liberty $libs/fakeregfile_64x64.lib
read_db $::env(ODB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
set ::SIGNOFF_MODE 1
read_sdc $::env(SDC)
set out $::env(OUT)
file mkdir $out
set options {-path_delay min -group_path_count 5 -endpoint_path_count 1 -format json}

# Register file inputs
set ram_inputs [get_pins -hierarchical *u_ram*/* -filter "direction == input"]
report_checks {*}$options -to $ram_inputs > $out/sram_input.json

# Scan data inputs of the flops
report_checks {*}$options -to [get_pins -hierarchical */SI] > $out/scan.json

# Port registers, by interface
foreach interface {ingress l2 ahb} {
  set inputs [get_ports ${interface}* -filter "direction == input"]
  report_checks {*}$options -from $inputs > $out/port_${interface}_input.json
  report_checks {*}$options -to [get_ports ${interface}* -filter "direction == output"] \
    > $out/port_${interface}_output.json
}

# Synchronizers: hold between the clocks is not timed, so these are the
# paths inside each clock into the synchronizer stages
report_checks {*}$options -to [get_cells -hierarchical *_sync.*] > $out/synchronizer.json

# Every other register of each clock
report_checks {*}$options -path_group clk > $out/core.json
report_checks {*}$options -path_group hclk > $out/fabric.json
report_worst_slack -min
