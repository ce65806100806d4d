# Timing figures of the hand-off views, one session a role, mode and corner

set role $::env(ROLE)
set output [open $::env(OUTPUT) w]

proc figure {name value} {
  puts $::output "figure $name $value"
}

proc ui {time} {
  return [format %.3f [sta::time_sta_ui $time]]
}

# Ports judged against the model
# One register input of each interface, and every output group
set register_inputs {ingress0_data[0] l2_credit ahb_hwrite}
set output_groups {
  ingress_ready  ingress*_ready
  l2_request     l2_req_*
  l2_link_reset  l2_link_reset
  ahb_outputs    ahb_*
  scan_out       scan_out*
}

# Worst slack of the paths given, over every path group
proc worst {args} {
  set slack ""
  foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set value [ui [$path_end slack]]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    error "no path for $args"
  }
  return $slack
}

# Hand-off constraints for timing at the ports alone: no drivers and no
# budgets, each port at zero delay against the clock of its budget
proc read_port_constraints {path keep_objects} {
  set source [open $path]
  set lines [split [read $source] \n]
  close $source
  set clocks {}
  set kept [file tempfile kept_path rcb_ports.sdc]
  foreach line $lines {
    if {[regexp {^set_(input|output)_delay \S+ -clock \[get_clocks \{([^\}]+)\}\] .*\[get_ports \{([^\}]+)\}\]$} $line -> side clock port]} {
      dict set clocks $port $clock
    } elseif {[string match set_driving_cell* $line]} {
    } elseif {!$keep_objects && [regexp {current_design|get_lib_cells|get_pins|get_cells} $line]} {
    } else {
      puts $kept $line
    }
  }
  close $kept
  read_sdc $kept_path
  file delete $kept_path
  if {[dict size $clocks] == 0} {
    error "$path sets no port budget"
  }
  dict for {port clock} $clocks {
    if {[get_property [get_ports $port] direction] eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
  }
}

proc port_figures {} {
  foreach port $::register_inputs {
    foreach path_end [find_timing_paths -from [get_ports $port] -path_delay max] {
      set period [get_property [$path_end target_clk] period]
      figure setup:$port [format %.3f [expr {$period - [ui [$path_end slack]]}]]
    }
    foreach path_end [find_timing_paths -from [get_ports $port] -path_delay min] {
      figure hold:$port [format %.3f [expr {-[ui [$path_end slack]]}]]
    }
  }
  foreach {group pattern} $::output_groups {
    set late ""
    set early ""
    foreach port [get_ports $pattern -filter "direction == output"] {
      foreach path_end [find_timing_paths -to $port -path_delay max] {
        set arrival [ui [$path_end data_arrival_time]]
        if {$late eq "" || $arrival > $late} {
          set late $arrival
        }
      }
      foreach path_end [find_timing_paths -to $port -path_delay min] {
        set arrival [ui [$path_end data_arrival_time]]
        if {$early eq "" || $arrival < $early} {
          set early $arrival
        }
      }
    }
    if {$late eq "" || $early eq ""} {
      error "no timed output in group $group"
    }
    figure late:$group $late
    figure early:$group $early
  }
}

switch $role {
  slacks {
    # Worst slacks of the netlist under the project's or the hand-off SDC
    source $::env(FLOW_DIR)/read_corner.tcl
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE $::env(MODE)
    read_sdc $::env(SDC)
    set inputs [all_inputs -no_clocks]
    set outputs [all_outputs]
    figure setup [worst -path_delay max]
    figure hold [worst -path_delay min]
    figure setup_inputs [worst -path_delay max -from $inputs]
    figure hold_inputs [worst -path_delay min -from $inputs]
    figure setup_outputs [worst -path_delay max -to $outputs]
    figure hold_outputs [worst -path_delay min -to $outputs]
  }
  flat {
    # Port timing of the netlist at the corner
    source $::env(FLOW_DIR)/read_corner.tcl
    read_port_constraints $::env(SDC) 1
    port_figures
  }
  model {
    # Top design of the model alone, with the ports of the netlist
    set source [open $::env(NETLIST)]
    set header [read $source 200000]
    close $source
    set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+);} $header]
    set ports {}
    set directions {}
    foreach {line direction range name} $declarations {
      lappend ports $name
      if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
        for {set bit $low} {$bit <= $high} {incr bit} {
          dict set directions "$name\[$bit\]" $direction
        }
      } else {
        dict set directions $name $direction
      }
    }
    if {[llength $ports] == 0} {
      error "no port declarations found in $::env(NETLIST)"
    }
    set cell_name $::env(RCB_TOP)
    set top [file tempfile top_path rcb_top.v]
    puts $top "module rcb_top ([join $ports {, }]);"
    foreach {line direction range name} $declarations {
      puts $top "  $direction $range $name;"
    }
    set connections [lmap name $ports {string cat . $name ( $name )}]
    puts $top "  $cell_name u_rcb ([join $connections {, }]);"
    puts $top "endmodule"
    close $top

    read_liberty $::env(LIB)
    read_verilog $top_path
    file delete $top_path
    link_design rcb_top

    # Ports of the model against the netlist
    set missing {}
    set wrong {}
    dict for {name direction} $directions {
      set pin [get_pins -quiet u_rcb/$name]
      if {[llength $pin] == 0} {
        lappend missing $name
      } elseif {[get_property $pin direction] ne $direction} {
        lappend wrong $name
      }
    }
    set cell [get_lib_cells */$cell_name]
    set extra {}
    foreach lib_pin [get_lib_pins -of_objects $cell] {
      set name [get_name $lib_pin]
      if {![dict exists $directions $name] && [llength [get_pins -quiet u_rcb/$name\[0\]]] == 0} {
        lappend extra $name
      }
    }
    figure ports [dict size $directions]
    figure ports_missing [llength $missing]
    figure ports_direction [llength $wrong]
    figure ports_extra [llength $extra]
    foreach name [lrange [concat $missing $wrong $extra] 0 9] {
      puts $output "port $name"
    }

    read_port_constraints $::env(SDC) 0
    port_figures
  }
  default {
    error "unknown ROLE $role"
  }
}
close $output
