# Worst setup paths of the routed block at one corner, by group, as JSON

set libs $::env(PLATFORM_DIR)/lib/NLDM
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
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

# Adder stages: every register inside the lane adders
set adder [get_cells -hierarchical *u_add.*]
report_checks -path_delay max -to $adder -group_path_count 3 -endpoint_path_count 1 \
  -format json > $out/adder.json

# Allocator loop: ingress heads and stage copies into the bank inputs, and
# back through ready to the heads
set heads [get_cells -hierarchical *u_fifo*head_*]
set copies [get_cells -hierarchical *u_allocator*entry*]
report_checks -path_delay max -from [concat $heads $copies] -to [get_cells -hierarchical *u_bank*s0_*] \
  -group_path_count 3 -endpoint_path_count 1 -format json > $out/allocator_to_bank.json
report_checks -path_delay max -from [concat $heads $copies] -to [get_cells -hierarchical *u_fifo*] \
  -group_path_count 3 -endpoint_path_count 1 -format json > $out/allocator_to_heads.json

# Register file reads into S1
report_checks -path_delay max -through [get_pins -hierarchical *u_data_*u_ram*/rdata_out*] \
  -group_path_count 3 -endpoint_path_count 1 -format json > $out/data_read.json
report_checks -path_delay max -through [get_pins -hierarchical *u_tag*u_ram*/rdata_out*] \
  -group_path_count 3 -endpoint_path_count 1 -format json > $out/tag_read.json

# Ports
report_checks -path_delay max -from [all_inputs -no_clocks] -group_path_count 3 -endpoint_path_count 1 \
  -format json > $out/port_input.json
report_checks -path_delay max -to [all_outputs] -group_path_count 3 -endpoint_path_count 1 \
  -format json > $out/port_output.json

# Crossings between clk and hclk
report_checks -path_delay max -from [get_clocks hclk] -to [get_clocks clk] -group_path_count 3 \
  -endpoint_path_count 1 -format json > $out/crossing_to_core.json
report_checks -path_delay max -from [get_clocks clk] -to [get_clocks hclk] -group_path_count 3 \
  -endpoint_path_count 1 -format json > $out/crossing_to_fabric.json

# Everything else in the core clock
report_checks -path_delay max -path_group clk -group_path_count 3 -endpoint_path_count 1 \
  -format json > $out/core.json
report_worst_slack -max
