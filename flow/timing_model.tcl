# Timing model of the routed block at one corner, in a session of its own

set libs $::env(PLATFORM_DIR)/lib/NLDM
set corner $::env(CORNER)
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                   OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                   SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $libs/asap7sc7p5t_$group
  }
}
read_liberty $libs/fakeregfile_128x64.lib
read_liberty $libs/fakeregfile_64x64.lib
read_db $::env(DESIGN)

# Functional mode with the tree in place and scan held off
set ::clock_tree_built 1
set ::SIGNOFF_MODE 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# The parent adds its own source latency at the clock pin
set_clock_latency -source 0 [all_clocks]

set top $::env(RCB_TOP)
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(LIB)
