# Constraints of one mode at one corner that stand alone, for the hand-off

source [file dirname [info script]]/read_corner.tcl

# Project constraints as sign-off reads them, with the tree in place
set mode $::env(MODE)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(SDC)

set written [file tempfile written_path rcb_written.sdc]
close $written
write_sdc -digits 3 $written_path
set source [open $written_path]
set lines [split [read $source] \n]
close $source
file delete $written_path

# Budgets against the reference registers
# OpenSTA counts a -max budget from the late arrival at the reference pin and
# a -min budget from the early one, on inputs and outputs alike. An output
# delay is taken off the capture edge, so the arrival enters it negated.
set pattern {^(set_input_delay|set_output_delay) (-?[0-9.]+) (-clock \[get_clocks \{[^\}]+\}\]) -(min|max) (-add_delay )?-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$}
set references {}
set resolved {}
foreach line $lines {
  if {[string first -reference_pin $line] < 0} {
    lappend resolved $line
    continue
  }
  if {![regexp $pattern $line -> command budget clock side add pin ports]} {
    error "unparsed budget in the written constraints: $line"
  }
  if {![dict exists $references $pin]} {
    set late [get_property [get_pins $pin] arrival_max_rise]
    set early [get_property [get_pins $pin] arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
      error "no clock arrival at the reference pin $pin"
    }
    dict set references $pin [list $clock $late $early]
  }
  lassign [dict get $references $pin] clock late early
  set arrival [expr {$side eq "max" ? $late : $early}]
  set delay [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
  lappend resolved [format "%s %.3f %s -%s %s%s" $command $delay $clock $side $add $ports]
}

# Header in place of write_sdc's own
set header_end [lsearch -all $resolved {#####*}]
if {[llength $header_end] < 2 || [lindex $header_end 0] != 0} {
  error "the written constraints do not begin with write_sdc's header"
}
set body [lrange $resolved [expr {[lindex $header_end 1] + 1}] end]

set output [open $::env(OUTPUT) w]
puts $output "# $::env(RCB_TOP) $mode mode at $::env(CORNER) (ps, fF), from [file tail $::env(SDC)] with the budgets as numbers"
puts $output "# The port budgets count from the clock arrival at these registers at this corner:"
dict for {pin values} $references {
  lassign $values clock late early
  regexp {get_clocks \{([^\}]+)\}} $clock -> name
  puts $output [format "#   %-5s late %8.3f  early %8.3f  at %s" $name $late $early $pin]
  puts [format "%s %s: %s from %s, late %.3f, early %.3f" $mode $::env(CORNER) $name $pin $late $early]
}
puts $output [join $body \n]
close $output
