# One boundary path of the slice in full, stage by stage, for the trace of the
# block's model against flat timing: the worst path through PORT that the
# boundary timing takes (timing.tcl), with the delay calculation of every
# stage outside the block and of the block's own stage at the pin (the model's
# arc, or the first or last cell inside the block in flat timing).

source [file join [file dirname [info script]] read_slice.tcl]

set port $::env(PORT)
set min_max $::env(MIN_MAX)

set table [open $handoff/${top}_pins.txt]
set edge ""
foreach line [split [read $table] \n] {
  if {![string match "#*" $line] && [llength $line] == 6 && [lindex $line 2] eq $port} {
    set edge [lindex $line 0]
  }
}
close $table
if {$edge eq ""} {
  error "$port is not in the pin order"
}
set register [neighbour $edge $port]
if {[[get_pins $register/QN] net] ne "NULL"} {
  set direction input
  set ends [reach [get_pins $register/QN] forward]
  set selection [list -from [get_pins $register/CLK] -through $ends]
} else {
  set direction output
  set ends [get_pins $register/D]
  set selection [list -to $ends]
}
if {[llength $ends] == 0} {
  error "$port reaches no pin of $register"
}

# The worst path, as timing.tcl takes it
set worst ""
foreach path_end [find_timing_paths {*}$selection -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
  if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
    set worst $path_end
  }
}
if {$worst eq ""} {
  error "no $min_max path through $port"
}
set start [get_property $worst startpoint]
set end [get_property $worst endpoint]
# The path's pins, taken before any report, which frees the path ends
set path_pins [lmap point [get_property $worst points] {get_property $point pin}]

set output [open $::env(OUTPUT).partial w]
puts $output "# $way $mode $corner $min_max, $direction $port, neighbour $register, from [get_full_name $start] to [get_full_name $end]"
with_output_to_variable text [list report_checks -from $start -to $end {*}[lrange $selection 2 end] \
  -path_delay $min_max -format full_clock_expanded -fields {slew cap input_pins} -digits 3]
if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
  error "no path report through $port: $text"
}
puts $output $text

# Delay calculation of each cell stage of the data part: outside the block,
# the model's arc, and in flat timing the block's cell at the pin
set previous ""
puts $output "# delay calculation"
foreach pin $path_pins {
  set name [get_full_name $pin]
  # The path starts at a register's output: its clock to output arc
  if {$previous eq "" && [get_property $pin direction] eq "output"} {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set clock_pin [get_pins -quiet $cell/CLK]
    if {[llength $clock_pin] == 1} {
      with_output_to_variable text [list report_dcalc -from $clock_pin -to $pin -$min_max -digits 3]
      puts $output "## stage $cell/CLK to $name"
      puts $output $text
    }
  }
  if {$previous ne "" && [get_property $pin direction] eq "output"} {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set before [get_full_name [get_cells -of_objects $previous]]
    set at_pin [expr {$cell eq "u_rcb" || [regexp {^u_rcb/(input|output)\d+$} $cell]}]
    if {$cell eq $before && (![string match u_rcb/* $cell] || $at_pin)} {
      with_output_to_variable text [list report_dcalc -from $previous -to $pin -$min_max -digits 3]
      puts $output "## stage [get_full_name $previous] to $name"
      puts $output $text
    }
  }
  set previous $pin
}
# The model's own arc at the pin: the check of an input, the clock to output
# of an output
if {$way eq "model"} {
  set clock [expr {[string match u_fabric_* $register] ? "hclk" : "clk"}]
  set port_pin [get_pins -quiet u_rcb/$port]
  if {[llength $port_pin] != 1} {
    set port_pin [get_pins [string map {[ \\[ ] \\]} u_rcb/$port]]
  }
  with_output_to_variable text [list report_dcalc -from [get_pins u_rcb/$clock] -to $port_pin -$min_max -digits 3]
  puts $output "## model arc u_rcb/$clock to u_rcb/$port"
  puts $output $text
}
close $output
file rename -force $::env(OUTPUT).partial $::env(OUTPUT)
