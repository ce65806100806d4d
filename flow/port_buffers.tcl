# Input buffers at their pins

# The global placer pulls an input's buffer towards its loads, up to 70 um
# into the derivative's wider die. The pin then carries the whole wire, and
# the timing model, which lumps that wire on the pin, reads hold up to 5 ps
# optimistic at the parent. A buffer more than 15 um off moves to its pin,
# before repair, so that repair_design sizes it for the wire that it drives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {int(15.0 * $dbu)}]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [[$bterm getNet] getSigType] in {CLOCK POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set core [$block getCoreArea]
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - int(2.0 * $dbu))}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - int(0.27 * $dbu))}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match input* [$inst getName]] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    if {abs($inst_x - $x) + abs($inst_y - $y) > $limit} {
      $inst setLocation $x $y
      incr moved
    }
  }
}
puts "input buffers moved to their pins: $moved"
