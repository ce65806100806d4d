# One path of the routed block in full, stage by stage, for the trace of the
# hand-off views against sign-off. It runs in OpenSTA or in the router, whose
# timer takes MODEL_TIMER_SETTING where that is given.

source $::env(FLOW_DIR)/read_corner.tcl
if {[info exists ::env(MODEL_TIMER_SETTING)]} {
  eval $::env(MODEL_TIMER_SETTING)
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(MODE)
read_sdc $::env(SDC)
if {[info exists ::env(MODEL_SESSION)]} {
  # As the model sees the block: ideal clock source, no port budget in the way
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
}

# The path's ends, as pins or ports; none gives the worst path of any group
proc objects {name} {
  foreach command {get_pins get_ports} {
    set found [$command -quiet $name]
    if {[llength $found] == 0} {
      set found [$command -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $found] == 1} {
      return $found
    }
  }
  error "no pin or port $name"
}

set min_max $::env(MIN_MAX)
set selection {}
if {[info exists ::env(FROM)]} {
  set edge [expr {[info exists ::env(EDGE)] ? "-$::env(EDGE)_from" : "-from"}]
  lappend selection $edge [objects $::env(FROM)]
}
if {[info exists ::env(TO)]} {
  lappend selection -to [objects $::env(TO)]
}

# The worst path of any group among those selected
set worst ""
foreach path_end [find_timing_paths {*}$selection -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
  if {$worst eq "" || [$path_end slack] < [$worst slack]} {
    set worst $path_end
  }
}
if {$worst eq ""} {
  error "no path for $selection"
}
set start [get_full_name [get_property $worst startpoint]]
set end [get_full_name [get_property $worst endpoint]]
if {![info exists ::env(TO)]} {
  lappend selection -to [objects $end]
}
if {![info exists ::env(FROM)]} {
  set selection [linsert $selection 0 -from [objects $start]]
}

with_output_to_variable text [list report_checks {*}$selection -path_delay $min_max \
  -format full_clock_expanded -fields {slew cap input_pins} -digits 3]
if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
  error "no path for $selection"
}
set output [open $::env(OUTPUT) w]
puts $output "# from $start to $end"
puts $output $text
close $output
