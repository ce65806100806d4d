# Rows around the register files and well taps

set tap TAPCELL_ASAP7_75t_L

# Rows stop 1.08 um (four site rows) short of each register file
tapcell -tapcell_master $tap -endcap_master $tap -distance 25 \
  -halo_width_x 1.08 -halo_width_y 1.08

# The short rows in the channels beside the register files must keep a tap,
# since a row without one breaks the 30 um rule for every cell placed in it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $tap]
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
      }
    }
  }
  if {!$covered} {
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + (([$box xMax] - [$box xMin]) / 2 / $site) * $site}]
    set inst [odb::dbInst_create $block $tap_master TAP_[$row getName]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus LOCKED
    incr added
  }
}
puts "taps added in short rows: $added"
