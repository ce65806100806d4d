# Register-file derates of a netlist under each mode's constraints
#
#   PLATFORM_DIR=... NETLIST=.../3_place.v RCB_TOP=rcb_l128 REGISTER_FILES=12 \
#     SDC_FILES="constraints/rcb_l128_func.sdc constraints/rcb_l128_shift.sdc" \
#     openroad -exit -no_init scripts/check_derates.tcl
#
# Every register file must get 0.90 early and 1.10 late on its cell delays,
# whether the constraints name the instance or its library cell.

set failures 0
proc report {item ok message} {
  global failures
  puts [format "%s  %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $message]
  if {!$ok} {
    incr failures
  }
}
proc stop {message} {
  puts "FAIL  inputs                       $message"
  exit 1
}

foreach name {PLATFORM_DIR NETLIST SDC_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach path [concat $::env(NETLIST) $::env(SDC_FILES)] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}
set top [expr {[info exists ::env(RCB_TOP)] ? $::env(RCB_TOP) : "rcb"}]

# Slow corner and the register files' typical views
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
set libs $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                      SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $libs/asap7sc7p5t_$group
  }
}
read_liberty $libs/fakeregfile_128x64.lib
read_liberty $libs/fakeregfile_64x64.lib
if {[catch {read_verilog $::env(NETLIST); link_design $top} message]} {
  stop "cannot link $top from $::env(NETLIST): $message"
}

set files {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match fakeregfile_* $master]} {
    lappend files [list [get_full_name $cell] $master]
  }
}
set files [lsort -index 0 $files]
if {[info exists ::env(REGISTER_FILES)]} {
  report register_files [expr {[llength $files] == $::env(REGISTER_FILES)}] \
    "[llength $files] in the netlist, $::env(REGISTER_FILES) expected"
} elseif {[llength $files] == 0} {
  report register_files 0 "none in the netlist"
}

# The derates as the timer holds them: its own SDC is read back in an
# interpreter where every other command does nothing
proc derates_of {sdc} {
  unset_timing_derate
  read_sdc $sdc
  close [file tempfile written]
  write_sdc -no_timestamp $written
  set reader [interp create]
  $reader eval {
    set derates {}
    proc unknown {args} {}
    proc get_cells {names} { list cell $names }
    proc get_lib_cells {names} { list lib_cell $names }
    proc set_timing_derate {args} {
      global derates
      lappend derates $args
    }
  }
  $reader eval [list source $written]
  set derates [$reader eval {set derates}]
  interp delete $reader
  file delete $written
  return $derates
}

# Cell-delay derate of one instance on data paths for one edge, by the
# timer's precedence: instance, then library cell, then the design
proc derate_for {derates instance lib_cell when edge} {
  set found {}
  foreach entry $derates {
    set value ""
    set object {design {}}
    set flags {}
    foreach word $entry {
      if {[string match -* $word]} {
        lappend flags $word
      } elseif {[string is double -strict $word]} {
        set value $word
      } else {
        set object $word
      }
    }
    # A derate without a type, path or edge flag covers them all
    set covered 1
    foreach {group wanted} [list {-cell_delay -cell_check -net_delay} -cell_delay {-data -clock} -data \
                                {-rise -fall} -$edge] {
      set given [lmap flag $flags {expr {$flag in $group ? $flag : ""}}]
      if {[string trim [join $given]] ne "" && $wanted ni $given} {
        set covered 0
      }
    }
    if {!$covered || "-$when" ni $flags || $value eq ""} {
      continue
    }
    lassign $object kind names
    if {$kind eq "cell" && $instance in $names} {
      dict set found 0 $value
    } elseif {$kind eq "lib_cell" && [lsearch -glob $names */$lib_cell] >= 0} {
      dict set found 1 $value
    } elseif {$kind eq "design"} {
      dict set found 2 $value
    }
  }
  foreach level {0 1 2} {
    if {[dict exists $found $level]} {
      return [dict get $found $level]
    }
  }
  return 1.0
}

foreach sdc $::env(SDC_FILES) {
  if {[catch {derates_of $sdc} derates]} {
    report "derates [file tail $sdc]" 0 "cannot read the constraints: $derates"
    continue
  }
  set wrong {}
  foreach file $files {
    lassign $file instance lib_cell
    set values {}
    foreach when {early late} {
      foreach edge {rise fall} {
        lappend values [derate_for $derates $instance $lib_cell $when $edge]
      }
    }
    lassign $values early_rise early_fall late_rise late_fall
    if {$early_rise != 0.90 || $early_fall != 0.90 || $late_rise != 1.10 || $late_fall != 1.10} {
      lappend wrong [format "%s (%.2f early, %.2f late)" $instance \
        [expr {max($early_rise, $early_fall)}] [expr {min($late_rise, $late_fall)}]]
    }
  }
  if {[llength $wrong]} {
    report "derates [file tail $sdc]" 0 \
      "[llength $wrong] of [llength $files] register files not at 0.90 and 1.10: [join [lrange $wrong 0 3] {, }]"
  } else {
    report "derates [file tail $sdc]" [expr {[llength $files] > 0}] \
      "[llength $files] register files at 0.90 early and 1.10 late on their cell delays"
  }
}

if {$failures} {
  puts "check_derates: $failures item(s) failed"
  exit 1
}
puts "check_derates: all items pass"
