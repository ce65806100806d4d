# Boundary timing of the slice, one session a way, mode and corner

source [file join [file dirname [info script]] read_slice.tcl]

set output [open $::env(OUTPUT).partial w]
puts $output "# $way $mode $corner, from [file tail $::env(NETLIST)], [file tail $::env(SPEF)] and [file tail $::env(SDC)]"
puts $output "session $way $mode $corner"
puts $output "annotation unannotated $unannotated partial $partial"
if {$way eq "model"} {
  puts $output "model [file tail $model]"
}

proc ps {time} {
  return [format %.3f $time]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clocks at the block
# The net that carries each clock into the block, from the slice's netlist
set source [open $::env(NETLIST)]
set netlist [read $source]
close $source
set entry {}
foreach clock {clk hclk} {
  if {![regexp "\\.$clock\\((\[^)\\s\]+)\\)" $netlist -> net]} {
    error "the slice's netlist gives no net for u_rcb/$clock"
  }
  set pins [block_pins [get_pins -of_objects [get_nets $net] -filter "direction == input"]]
  if {[llength $pins] == 0} {
    error "$clock enters the block at no pin"
  }
  dict set entry $clock $pins
}

# A clock that the block's tree takes straight to several buffers enters at
# each of them: its entry is the earliest of their early arrivals and the
# latest of their late ones
proc entry_arrival {clock min_max} {
  set arrivals {}
  foreach pin [dict get $::entry $clock] {
    lappend arrivals [ps [get_property $pin arrival_${min_max}_rise]]
  }
  return [tcl::mathfunc::[expr {$min_max eq "min" ? "min" : "max"}] {*}$arrivals]
}

# Spine balance
# Each register's clock arrival is taken midway between early and late
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![finite $early] || ![finite $late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {([ps $early] + [ps $late]) / 2}]
}

foreach clock {clk hclk} {
  set pins [dict get $entry $clock]
  puts $output [format "entry %s %s early %s late %s" $clock [join [lmap pin $pins {get_full_name $pin}] ,] \
    [entry_arrival $clock min] [entry_arrival $clock max]]

  set neighbours {}
  set block {}
  foreach clock_pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $clock_pin]
    if {[string match u_rcb/* $name]} {
      set cell [get_property [get_cells -of_objects $clock_pin] ref_name]
      if {![string match ICG* $cell] && ![string match fakeregfile* $cell]} {
        lappend block [arrival $clock_pin]
      }
    } elseif {[regexp {^u_(core\d|l2|fabric)_} $name]} {
      lappend neighbours [arrival $clock_pin]
    }
  }
  if {[llength $neighbours] == 0} {
    error "no neighbour register on $clock"
  }
  puts $output [format "spine %s neighbours %d mean %.3f min %.3f max %.3f" $clock [llength $neighbours] \
    [mean $neighbours] [tcl::mathfunc::min {*}$neighbours] [tcl::mathfunc::max {*}$neighbours]]
  if {$way eq "flat"} {
    if {[llength $block] == 0} {
      error "no block register on $clock"
    }
    puts $output [format "spine %s block %d mean %.3f min %.3f max %.3f" $clock [llength $block] \
      [mean $block] [tcl::mathfunc::min {*}$block] [tcl::mathfunc::max {*}$block]]
  }
}

# Boundary paths
# Every block pin but the slice's own (clocks, reset, scan) meets one
# neighbour register, named after the pin as slice/make_netlist.py names it.
proc interface {name direction} {
  set side [expr {$direction eq "input" ? "in" : "out"}]
  foreach {pattern group} {ingress* ingress l2_* l2 ahb_* ahb} {
    if {[string match $pattern $name]} {
      return ${group}_$side
    }
  }
  error "pin $name belongs to no interface"
}

# Worst path through the block pin: slack, and the arrival and required time
# where it meets the block. Pin slacks are no substitute here: inside the
# block OpenSTA gave pin slacks up to 39 ps above those of the paths through
# the pin.
proc worst {register direction ends min_max} {
  if {[llength $ends] == 0} {
    return ""
  }
  if {$direction eq "input"} {
    set path_ends [find_timing_paths -from [get_pins $register/CLK] -through $ends -path_delay $min_max \
      -group_path_count 1 -endpoint_path_count 1]
  } else {
    set path_ends [find_timing_paths -to $ends -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
  }
  set worst ""
  foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $path_end]
    }
  }
  if {$worst eq ""} {
    return ""
  }
  lassign $worst slack path_end
  set names [lmap pin $ends {get_full_name $pin}]
  set arrival ""
  foreach point [get_property $path_end points] {
    if {[get_full_name [get_property $point pin]] in $names} {
      set arrival [get_property $point arrival]
      break
    }
  }
  if {$arrival eq ""} {
    error "the worst path from $register does not pass [lindex $names 0]"
  }
  set required [expr {$min_max eq "max" ? $arrival + $slack : $arrival - $slack}]
  return [list [ps $slack] [ps $arrival] [ps $required]]
}

# The block's share of a boundary path, which the model stands for: setup or
# hold time of an input against the clock at the block's pin, or the clock
# to output of an output
proc block_time {direction min_max worst clock} {
  lassign $worst slack arrival required
  set early [entry_arrival $clock min]
  set late [entry_arrival $clock max]
  if {$direction eq "input"} {
    if {$min_max eq "max"} {
      set edge [ps [get_property [get_clocks $clock] period]]
      return [format %.3f [expr {$edge + $early - $required}]]
    }
    return [format %.3f [expr {$required - $late}]]
  }
  return [format %.3f [expr {$arrival - ($min_max eq "max" ? $late : $early)}]]
}

set table [open $handoff/${top}_pins.txt]
set pins [split [read $table] \n]
close $table
set slice_pins {clk hclk rst_n scan_en scan_in scan_out}
set worst_ports {}
set launching {}
set ports 0
foreach line $pins {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 6} {
    error "unparsed pin order line: $line"
  }
  lassign $line edge order name
  if {[regsub {\[\d+\]$} $name {}] in $slice_pins} {
    continue
  }
  set register [neighbour $edge $name]
  if {[llength [get_cells -quiet $register]] != 1} {
    error "no neighbour register $register for pin $name"
  }
  # A launching register drives the pin and its own D from QN. A capturing
  # one leaves QN open.
  if {[[get_pins $register/QN] net] ne "NULL"} {
    set direction input
    lappend launching $register
    set ends [reach [get_pins $register/QN] forward]
  } else {
    set direction output
    if {[llength [reach [get_pins $register/D] backward]] != 1} {
      error "$register/D is not driven by the block"
    }
    set ends [get_pins $register/D]
  }
  set clock [expr {[string match u_fabric_* $register] ? "hclk" : "clk"}]
  set group [interface $name $direction]
  set record "port $name $group $register"
  foreach min_max {max min} check {setup hold} {
    set found [worst $register $direction $ends $min_max]
    if {$found eq ""} {
      append record " $check none"
      continue
    }
    lassign $found slack arrival required
    append record " $check $slack [block_time $direction $min_max $found $clock]"
    set key $group/$check
    if {![dict exists $worst_ports $key] || $slack < [lindex [dict get $worst_ports $key] 0]} {
      dict set worst_ports $key [list $slack $register $ends]
    }
  }
  puts $output $record
  incr ports
}
puts $output "ports $ports"

# Paths off the boundary: the slice's own pins, and the launching
# neighbours' loops from QN back to D
proc worst_of {args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [ps $worst]}]
}

set loops [lmap register $launching {get_pins $register/D}]
foreach {name from_to} [list inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]] \
    loops [list -to $loops]] {
  puts $output "other $name setup [worst_of {*}$from_to -path_delay max] hold [worst_of {*}$from_to -path_delay min]"
}
close $output

# Worst boundary path of each interface and check, in full
if {[info exists ::env(REPORT)]} {
  set report [open $::env(REPORT) w]
  dict for {key worst} $worst_ports {
    lassign $worst slack register ends
    lassign [split $key /] group check
    set min_max [expr {$check eq "setup" ? "max" : "min"}]
    puts $report "# $group $check, slack $slack"
    if {[string match *_in $group]} {
      set through [list -from [get_pins $register/CLK] -through $ends]
    } else {
      set through [list -to $ends]
    }
    with_output_to_variable text [list report_checks {*}$through -path_delay $min_max \
      -format full_clock_expanded -digits 3]
    puts $report $text
  }
  close $report
}

file rename -force $::env(OUTPUT).partial $::env(OUTPUT)
