# Threshold-voltage mix of the placed cells: tclsh scripts/vt_mix.tcl FINAL.def [REPORT]
#
# Fill, decap and tap cells carry no logic and are counted apart. The SLVT
# share is taken over the remaining standard cells.

set slvt_limit 35.0
set macros {fakeregfile_128x64 fakeregfile_64x64}

proc stop {message} {
  puts "FAIL  vt_mix  $message"
  exit 1
}

if {[llength $argv] < 1} {
  stop "usage: tclsh scripts/vt_mix.tcl FINAL.def \[REPORT\]"
}
set def_path [lindex $argv 0]
if {[catch {open $def_path} def]} {
  stop "cannot read $def_path"
}

# Components section
set declared -1
set in_section 0
set seen 0
set counts [dict create]
set masters [dict create]
while {[gets $def line] >= 0} {
  if {!$in_section} {
    if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
      set in_section 1
    }
    continue
  }
  if {[regexp {^\s*END\s+COMPONENTS} $line]} {
    set in_section 0
    break
  }
  if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
    continue
  }
  incr seen
  if {[lsearch $macros $master] >= 0} {
    set group macro
    set flavour macro
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    set group [expr {[regexp {^(FILLER|DECAP|TAPCELL)} $master] ? "physical" : "logic"}]
  } else {
    stop "$name has master $master, of no known flavour"
  }
  dict incr counts $group,$flavour
  dict incr masters $group,$flavour,$master
}
close $def

if {$declared < 0} {
  stop "$def_path has no COMPONENTS section"
}
if {$in_section || $seen != $declared} {
  stop "$def_path declares $declared components and lists $seen"
}

proc count {group flavour} {
  global counts
  return [expr {[dict exists $counts $group,$flavour] ? [dict get $counts $group,$flavour] : 0}]
}

# Mix by group
set lines {}
lappend lines [format "%-10s %8s %8s %8s %8s %8s" group SLVT LVT RVT total "SLVT %"]
set logic_share 0.0
foreach group {logic physical} {
  set slvt [count $group SL]
  set lvt [count $group L]
  set rvt [count $group R]
  set total [expr {$slvt + $lvt + $rvt}]
  set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
  lappend lines [format "%-10s %8d %8d %8d %8d %8.2f" $group $slvt $lvt $rvt $total $share]
  if {$group eq "logic"} {
    set logic_total $total
    set logic_share $share
  }
}
lappend lines [format "%-10s %8s %8s %8s %8d" macros "" "" "" [count macro macro]]
if {$logic_total == 0} {
  stop "$def_path places no standard logic cell"
}

set verdict [expr {$logic_share > $slvt_limit ? "FAIL" : "PASS"}]
set result [format "%s  SLVT share %.2f%% of %d logic cells (limit %.0f%%)" $verdict $logic_share $logic_total $slvt_limit]
puts [join $lines \n]
puts $result

# SLVT cells by master, for the report
lappend lines "" "SLVT logic cells by master:"
set slvt_masters {}
dict for {key number} $masters {
  lassign [split $key ,] group flavour master
  if {$group eq "logic" && $flavour eq "SL"} {
    lappend slvt_masters [list $number $master]
  }
}
foreach row [lsort -integer -decreasing -index 0 $slvt_masters] {
  lappend lines [format "  %6d  %s" {*}$row]
}

lappend lines "" $result

if {[llength $argv] > 1} {
  set report [open [lindex $argv 1] w]
  puts $report [join $lines \n]
  close $report
}
if {$verdict eq "FAIL"} {
  exit 1
}
