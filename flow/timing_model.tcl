# Timing model of the routed block at one corner, in a session of its own

# The hand-off netlist and parasitics, with the libraries as sign-off reads them
source [file dirname [info script]]/read_corner.tcl

# The router's timer otherwise takes inputs of a gate that carry one signal as
# switching together, which shortens early arcs of stacked cells by up to
# 10 ps. Sign-off times them one by one, and so must the model.
if {![info exists ::env(MODEL_TIMER_SETTING)]} {
  error "MODEL_TIMER_SETTING is not set"
}
eval $::env(MODEL_TIMER_SETTING)

# Functional mode with the tree in place and scan held off
set ::clock_tree_built 1
set ::SIGNOFF_MODE 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The parent adds its own source latency at the clock pin
set_clock_latency -source 0 [all_clocks]

set top $::env(RCB_TOP)
write_timing_model -library_name ${top}_$::env(CORNER) -cell_name $top $::env(LIB)
