# After the clock tree: register file clocks, constraints again, repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port behind a clock net through buffers alone, or nothing behind a gate
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}

# Register window of the core clock
set early ""
foreach pin [get_pins -hierarchical */CLK] {
  # A spare flop's pin is off the clock here and has none
  set clocks [get_property $pin clocks]
  if {[get_property $pin is_register_clock] && [llength $clocks] == 1 && [get_name $clocks] eq "clk"} {
    set arrival [get_property $pin arrival_max_rise]
    if {$early eq "" || $arrival < $early} {
      set early $arrival
    }
  }
}
puts [format "earliest register clock arrival: %.1f ps" $early]

# Free-running nets of the core clock tree, with the arrival at their driver
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match BUF* [[$driver getMaster] getName]] && [clock_port [[$driver findITerm A] getNet]] eq "clk"} {
      lassign [$driver getLocation] x y
      set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
      lappend taps [list $net $x $y $arrival]
    }
  }
}

# Each register file gets a BUFx12 beside its clock pins, on the tree net
# whose arrival, with that buffer and the wire to it (55 ps and 1 ps/um, as
# measured on the first trees), lands nearest the earliest register. On a
# register leaf its 50 fF would slow that leaf's registers. The early memory
# clock helps the read into S1 and the hold on the memory inputs.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set gated_files {}
foreach inst_name [lsort -unique [lmap pin $::memory_clock_pins {lindex $pin 0}]] {
  set memory [$block findInst $inst_name]
  set box [[$memory findITerm rclk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set best ""
  foreach tap $taps {
    lassign $tap net x y arrival
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set estimate [expr {$arrival + 55.0 + 1.0 * $distance}]
    if {$distance < 40.0 && ($best eq "" || abs($estimate - $early) < abs([lindex $best 1] - $early))} {
      set best [list $net $estimate]
    }
  }
  # A file far from every free-running net (the derivative's east tag
  # column) takes the nearest one
  if {$best eq ""} {
    foreach tap $taps {
      lassign $tap net x y arrival
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $net [expr {$arrival + 55.0 + 1.0 * $distance}] $distance]
      }
    }
  }
  set source [lindex $best 0]

  set name [string map {\\/ _ / _} $inst_name]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach pin $::memory_clock_pins {
    lassign $pin memory_name sink_name sink_pin
    if {$memory_name eq $inst_name} {
      [[$block findInst $sink_name] findITerm $sink_pin] connect $net
    }
  }

  # A file's own clock gate drives its 50 fF clock pin: at ICGx1 the slew
  # was 325 ps at SS, over the 320 ps limit
  set gated 0
  foreach pin $::memory_clock_pins {
    lassign $pin memory_name sink_name
    set sink [$block findInst $sink_name]
    if {$memory_name eq $inst_name && [string match ICGx1_* [[$sink getMaster] getName]]} {
      $sink swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
      set gated 1
    }
  }
  if {$gated} {
    lappend gated_files [list $memory $buffer $pin_x $pin_y]
  }

  # Just outside the pin edge, on the channel side
  set macro_box [$memory getBBox]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMax] + int(1.5 * $dbu)}]
  } else {
    set x [expr {[$macro_box xMin] - int(2.5 * $dbu)}]
  }
  $buffer setLocation $x [expr {$pin_y - $pin_y % int(0.27 * $dbu)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s: clock from %s, %.1f ps expected" [$memory getName] [$source getName] [lindex $best 1]]
}

# A file behind its own clock gates (the derivative's) arrives later than the
# estimate above by the gate's delay, 19 to 38 ps on the first trees, and its
# tag column has no early net in reach. Each such file is measured on its
# first net, and the six nets within 80 um whose estimate with that measured
# offset lands nearest the earliest register are tried in turn, all files at
# once. The offset grows with the wire to a far net, so each file keeps the
# net that measured best rather than the best estimate.
proc file_arrival {memory} {
  set arrival 0
  foreach pin {rclk wclk} {
    set arrival [expr {max($arrival, [get_property [get_pins [$memory getName]/$pin] arrival_max_rise])}]
  }
  return $arrival
}

proc connect_buffer {buffer net} {
  if {[[$buffer findITerm A] getNet] ne $net} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
  }
}

set best_sources {}
set trials {}
if {[llength $gated_files] > 0} {
  estimate_parasitics -placement
  set arrivals {}
  foreach tap $taps {
    set driver [[lindex $tap 0] getFirstOutput]
    lappend arrivals [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
  }
  foreach file $gated_files {
    lassign $file memory buffer pin_x pin_y
    set source [[$buffer findITerm A] getNet]
    set measured [file_arrival $memory]
    dict set best_sources $memory [list $source [expr {abs($measured - $early)}] $measured]

    set offset 0.0
    set choices {}
    foreach tap $taps arrival $arrivals {
      lassign $tap net x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      set estimate [expr {$arrival + 55.0 + 1.0 * $distance}]
      if {$net eq $source} {
        set offset [expr {$measured - $estimate}]
      } elseif {$distance < 80.0} {
        lappend choices [list $net $estimate]
      }
    }
    set ranked [lsort -real -index 1 [lmap choice $choices {
      list [lindex $choice 0] [expr {abs([lindex $choice 1] + $offset - $early)}]
    }]]
    dict set trials $memory [lmap choice [lrange $ranked 0 5] {lindex $choice 0}]
  }
}

for {set trial 0} {$trial < 6 && [llength $gated_files] > 0} {incr trial} {
  foreach file $gated_files {
    lassign $file memory buffer
    set net [lindex [dict get $trials $memory] $trial]
    if {$net ne ""} {
      connect_buffer $buffer $net
    }
  }
  estimate_parasitics -placement
  foreach file $gated_files {
    lassign $file memory buffer
    set source [[$buffer findITerm A] getNet]
    set measured [file_arrival $memory]
    if {abs($measured - $early) < [lindex [dict get $best_sources $memory] 1]} {
      dict set best_sources $memory [list $source [expr {abs($measured - $early)}] $measured]
    }
  }
}

foreach file $gated_files {
  lassign $file memory buffer
  lassign [dict get $best_sources $memory] source error measured
  connect_buffer $buffer $source
  puts [format "%s: clock from %s, %.1f ps measured" [$memory getName] [$source getName] $measured]
}

# Each spare flop joins the free-running leaf whose driver is nearest. A
# leaf clocks registers alone; nets into clock gates or buffers lie higher
# in the tree and are clocked earlier.
set leaves {}
foreach tap $taps {
  set net [lindex $tap 0]
  set registers 0
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential] && ![string match ICG* [$master getName]]} {
      incr registers
    } else {
      incr others
    }
  }
  if {$registers > 0 && $others == 0} {
    lappend leaves $tap
  }
}
foreach flop $::spare_flops {
  lassign [$flop getLocation] flop_x flop_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  $flop setDoNotTouch 0
  [$flop findITerm CLK] connect [lindex $best 0]
  $flop setDoNotTouch 1
}
puts "spare flops on leaves: [llength $::spare_flops] of [llength $leaves] free-running leaves"
global_connect

# Constraints again, now with the tree in place
set ::clock_tree_built 1
source $::env(RCB_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach pin [get_pins -hierarchical */rclk] {
  puts [format "%s arrives at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min
