# Setup timing of one stage at the slow corner, with the loops that the
# specification names

set libs $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                 SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $libs/asap7sc7p5t_[subst $group]
  }
}
read_liberty $libs/fakeregfile_128x64.lib
read_liberty $libs/fakeregfile_64x64.lib
read_db $::env(DESIGN)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[regexp {^[56]_} [file tail $::env(DESIGN)]]} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format end -group_path_count 20
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary

# Hazard and ready loop: ingress heads and stage copies, through the
# allocator, into the bank input registers and back to the heads
set heads [get_cells -hierarchical *u_fifo*head_*]
set copies [get_cells -hierarchical *u_allocator*entry*]
report_checks -path_delay max -from [concat $heads $copies] -to [get_cells -hierarchical *u_bank*s0_*] \
  -fields {fanout cap slew} -digits 1
report_checks -path_delay max -from [concat $heads $copies] -to [get_cells -hierarchical *u_fifo*] \
  -fields {fanout cap slew} -digits 1

# Register file read into the S1 forward select
report_checks -path_delay max -through [get_pins -hierarchical *u_data_*u_ram*/rdata_out*] \
  -fields {fanout cap slew} -digits 1
report_checks -path_delay max -through [get_pins -hierarchical *u_tag*u_ram*/rdata_out*] \
  -fields {fanout cap slew} -digits 1
