# Register-file clock gates at one corner: enable slack, and no enable in the allocator's loops
#
#   CORNER=SS DELAY=max GATE_ENABLES=12 PLATFORM_DIR=... ODB=... SPEF=... SDC=... OUT=dir \
#     openroad -no_splash -exit scripts/gate_enables.tcl

proc stop {message} {
  puts "FAIL  gate_enables  $message"
  exit 1
}

foreach name {PLATFORM_DIR ODB SPEF SDC CORNER DELAY GATE_ENABLES OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(CORNER)
set delay $::env(DELAY)
set expected $::env(GATE_ENABLES)
if {$delay ni {max min}} {
  stop "DELAY is $delay, not max or min"
}
if {![string is digit -strict $expected]} {
  stop "GATE_ENABLES is $expected, not a count"
}
foreach path [list $::env(ODB) $::env(SPEF) $::env(SDC)] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}
file mkdir $::env(OUT)

# Libraries of the corner
suppress_message STA 1212
set libs $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                   OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                   SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $libs/asap7sc7p5t_$group
  }
}
read_liberty $libs/fakeregfile_128x64.lib
read_liberty $libs/fakeregfile_64x64.lib
read_db $::env(ODB)
if {[catch {read_spef $::env(SPEF)} message]} {
  stop "cannot read $::env(SPEF): $message"
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE 1
if {[catch {read_sdc $::env(SDC)} message]} {
  stop "cannot read $::env(SDC): $message"
}

set failures 0
proc fail {item message} {
  incr ::failures
  puts [format "FAIL  %-12s %s" $item $message]
}

# Clock gate behind a register-file clock pin
# The router may put clock buffers between a gate and its register file, so
# the trace steps back through buffers and inverters to the first driver that
# is neither.
proc gate_of {pin} {
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return ""
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $drivers]
    if {[get_property $cell is_clock_gate] && [get_property $drivers lib_pin_name] eq "GCLK"} {
      return $cell
    }
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      return ""
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

set clock_pins [concat [get_pins -quiet -hierarchical */rclk] [get_pins -quiet -hierarchical */wclk]]
set register_files [lsort -unique [lmap pin $clock_pins {get_full_name [get_cells -of_objects $pin]}]]
if {[llength $register_files] == 0} {
  stop "no register file (no rclk or wclk pin) in $::env(ODB)"
}
set gates [dict create]
foreach pin $clock_pins {
  set gate [gate_of $pin]
  if {$gate eq ""} {
    if {$expected > 0} {
      fail gate "[get_full_name $pin] has no clock gate"
    }
    continue
  }
  dict lappend gates [get_full_name $gate] [get_full_name $pin]
}
if {[dict size $gates] != $expected} {
  fail gate "found [dict size $gates] gates on [llength $register_files] register files, expected $expected"
}

# Enable slack
# An enable with no timed path is a failure in its own right: the gate then
# samples an enable that no one checks.
set rows {}
foreach gate [lsort [dict keys $gates]] {
  set enable [get_pins $gate/ENA]
  set path [find_timing_paths -path_delay $delay -to $enable]
  if {[llength $path] == 0 || ![string is double -strict [get_property $path slack]]
      || abs([get_property $path slack]) > 1e20} {
    fail timing "$gate/ENA is unconstrained ($delay at $corner)"
    lappend rows [list $gate [join [dict get $gates $gate] ,] - -]
    continue
  }
  set start [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
  lappend rows [list $gate [join [dict get $gates $gate] ,] [format %.1f [get_property $path slack]] $start]
}

# Loop rule
# Each register-file enable is made in its bank from the bank's own registers:
# s0_valid, the line buffer's pending read, free count and entries, the walk
# and init state, stage_valid and the S5 payload. The grant enters a bank only
# at S0's inputs and at the S0 gate, so a start point under u_allocator, in an
# ingress head, or anywhere outside the gate's own bank means that the grant
# loop or the loop to the heads can reach the enable. The bank's free count
# and pending read also feed the grant, but reach the enable without passing
# through it. The trace follows every arc, also those that case analysis
# disables in this mode.
set fanin_counts [dict create]
set fanin_registers {}
foreach gate [lsort [dict keys $gates]] {
  set bank [lindex [split $gate .] 0]
  if {![regexp {^u_bank[0-9]+$} $bank]} {
    fail loop "$gate is not inside a bank"
  }
  set starts [get_fanin -to [get_pins $gate/ENA] -flat -startpoints_only -trace_arcs all]
  dict set fanin_counts $gate [llength $starts]
  if {[llength $starts] == 0} {
    fail loop "$gate/ENA has no start point"
  }
  set breaches [dict create]
  foreach start $starts {
    set name [get_full_name $start]
    if {[get_property $start is_port]} {
      set class ports
    } else {
      set name [get_full_name [get_cells -of_objects $start]]
      if {[lsearch -exact $register_files $name] >= 0} {
        set class "register files"
      } elseif {![get_property $start is_register_clock]} {
        set class "cells other than registers"
      } elseif {[regexp {^u_allocator\.} $name]} {
        set class "allocator registers"
      } elseif {[regexp {^g_ingress\[[0-9]+\]\.u_fifo\.head} $name]} {
        set class "ingress head registers"
      } elseif {[string first "$bank." $name] != 0} {
        set class "registers outside $bank"
      } else {
        set class ok
      }
    }
    lappend fanin_registers [list $gate $name $class]
    if {$class ne "ok"} {
      dict lappend breaches $class $name
    }
  }
  dict for {class names} $breaches {
    fail loop "$gate/ENA has start points among the $class: [llength $names], first [lindex [lsort $names] 0]"
  }
}

# Loop groups of the setup report
# allocator_to_bank and allocator_to_heads start at the heads and the stage
# copies. None of their end cells may hold a gate enable, and no path from
# their start points, timed or not, may end at one.
set enable_names [lmap gate [dict keys $gates] {string cat $gate /ENA}]
set enables [lmap name $enable_names {get_pins $name}]
set heads [get_cells -hierarchical *u_fifo*head_*]
set copies [get_cells -hierarchical *u_allocator*entry*]
if {[llength $heads] == 0 || [llength $copies] == 0} {
  fail loop "found [llength $heads] head and [llength $copies] stage copy registers"
}
set loop_ends [dict create \
  allocator_to_bank [get_cells -hierarchical *u_bank*s0_*] \
  allocator_to_heads [get_cells -hierarchical *u_fifo*]]
dict for {group cells} $loop_ends {
  foreach pin [get_pins -of_objects $cells] {
    if {[lsearch -exact $enable_names [get_full_name $pin]] >= 0} {
      fail loop "$group ends at the gate enable [get_full_name $pin]"
    }
  }
}
if {[llength $enables] > 0 && [llength $heads] > 0} {
  foreach path [find_timing_paths -path_delay $delay -from [concat $heads $copies] -to $enables \
                  -unconstrained -group_path_count 100 -endpoint_path_count 1] {
    fail loop "[get_full_name [get_property $path startpoint]] reaches [get_full_name [get_property $path endpoint]]"
  }
}

# Results
set kind [expr {$delay eq "max" ? "setup" : "hold"}]
set table [open $::env(OUT)/${kind}_$corner.tsv w]
puts $table "# gate\tclock_pins\tslack_ps\tstartpoint\tfanin_registers"
foreach row $rows {
  puts $table [join [linsert $row end [dict get $fanin_counts [lindex $row 0]]] \t]
}
close $table
set listing [open $::env(OUT)/fanin_${kind}_$corner.tsv w]
puts $listing "# gate\tstart_point\tclass"
foreach row $fanin_registers {
  puts $listing [join $row \t]
}
close $listing

if {$failures > 0} {
  puts "FAIL  gate_enables  $kind $corner on [dict size $gates] gates, FAIL lines: $failures"
  exit 1
}
if {[dict size $gates] == 0} {
  puts "PASS  gate_enables  $kind $corner: no gate on [llength $register_files] register files, as GATE_ENABLES states"
  exit 0
}
set fanin_total [tcl::mathop::+ {*}[dict values $fanin_counts]]
puts [format "PASS  gate_enables  %s %s: %d gates on %d register files, every enable timed, %d start points all in the own bank, none from the allocator or the heads" \
  $kind $corner [dict size $gates] [llength $register_files] $fanin_total]
