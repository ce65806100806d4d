# Wire capacitance that the flat session gives each net at a block pin, for
# the check that no parasitic of either SPEF is lost where the two meet
# (check_flat_caps.py)

source [file join [file dirname [info script]] read_slice.tcl]

set table [open $handoff/${top}_pins.txt]
set lines [split [read $table] \n]
close $table
set output [open $::env(OUTPUT).partial w]
puts $output "# wire capacitance in fF of the slice's net at each block pin, flat session, $corner"
foreach line $lines {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set name [lindex $line 2]
  set pin [get_pins -quiet u_rcb/$name]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} u_rcb/$name]]
  }
  if {[llength $pin] != 1} {
    error "no block pin $name"
  }
  set net [get_nets -of_objects $pin]
  with_output_to_variable text [list report_net -digits 4 [get_full_name $net]]
  if {![regexp {Wire capacitance: (\d+\.\d+)(?:-(\d+\.\d+))?} $text -> low high]} {
    error "unparsed net report of $name: $text"
  }
  puts $output "pin $name net [get_full_name $net] wire $low"
}
close $output
file rename -force $::env(OUTPUT).partial $::env(OUTPUT)
