# Boundary buffers at their pins
#
# The global placer pulls a port's buffer towards the cells that it drives or
# that drive it, up to 70 um into the derivative's wider die. The pin then
# carries the whole wire, which the timing model gives the parent as a lumped
# capacitance on the pin. A buffer further from its pin than
# PORT_BUFFER_LIMIT (um, 15 by default) moves to it, before repair, so that
# repair_design sizes it, and the cell that now drives the wire to it, for
# what each then drives. PORT_BUFFER_DIRECTIONS names the ports whose buffers
# move: INPUT (the derivative) or INPUT OUTPUT (B0). The step lists each cell
# that it moves, and how far, in the log and in the reports folder.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit_um [expr {[info exists ::env(PORT_BUFFER_LIMIT)] ? $::env(PORT_BUFFER_LIMIT) : 15.0}]
set limit [expr {int($limit_um * $dbu)}]
set directions [expr {[info exists ::env(PORT_BUFFER_DIRECTIONS)] ? $::env(PORT_BUFFER_DIRECTIONS) : "INPUT"}]
foreach direction $directions {
  if {$direction ni {INPUT OUTPUT}} {
    error "PORT_BUFFER_DIRECTIONS holds $direction: INPUT or OUTPUT"
  }
}
set prefix {INPUT input OUTPUT output}
set core [$block getCoreArea]
set moved {}
set kept 0
foreach bterm [$block getBTerms] {
  set direction [$bterm getIoType]
  if {$direction ni $directions || [[$bterm getNet] getSigType] in {CLOCK POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - int(2.0 * $dbu))}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - int(0.27 * $dbu))}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match [dict get $prefix $direction]* [$inst getName]] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $pin_x) + abs($inst_y - $pin_y)}]
    if {abs($inst_x - $x) + abs($inst_y - $y) > $limit} {
      $inst setLocation $x $y
      lappend moved [list [$inst getName] [[$inst getMaster] getName] [$bterm getName] \
        [format %.1f [expr {double($distance) / $dbu}]] \
        [format %.1f [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]]]
    } else {
      incr kept
    }
  }
}
if {$directions eq "INPUT"} {
  puts "input buffers moved to their pins: [llength $moved]"
} else {
  puts "port buffers moved to their pins: [llength $moved] ($directions, more than $limit_um um off), $kept left"
}
if {[info exists ::env(REPORTS_DIR)] && $directions ne "INPUT"} {
  set report [open $::env(REPORTS_DIR)/port_buffers.txt w]
  puts $report "# buffers moved to their pins before repair, more than $limit_um um off: cell, master, port, um from the pin before and after"
  foreach line $moved {
    puts $report $line
  }
  puts $report "moved [llength $moved] left $kept"
  close $report
}
