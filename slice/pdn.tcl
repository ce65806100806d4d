# Power grid of the slice
#
# Below M9 the grid is the block's own: M1 and M2 rails along the rows, M5
# and M6 straps at 5.4 um, M7 and M8 at 10.8 um. None of them enters the
# keep-out around the block: a routing blockage over the block and its
# 2.16 um keep-out on M5 to M8 holds them off while the grid is built, and is
# taken away after, so that signals may still turn there. The M8 straps run
# east-west; one pair lies in the rows south of the block, one north.
#
# M9 runs north-south over the whole slice at the pitch of the block's supply
# pins (10.8 um), drawn here from the pins themselves, so that over the block
# each strap lies on top of a pin of its own net and is as wide. The straps
# are drawn before the grid is built, since the grid builder leaves a block
# instance out of the core grid, and the grid builder then joins them to the
# M8 straps with vias (an existing grid). Over the block they touch no M8 of
# the slice: they join M8 north and south of it.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set keep_out 2.16
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inst [$block findInst u_rcb]
if {$inst eq "NULL"} {
  error "pdn.tcl: the slice has no instance u_rcb"
}

# Supply pin stripes of the block on M9, in slice coordinates
set m9 [$tech findLayer M9]
set transform [odb::dbTransform]
$transform setOrient [$inst getOrient]
$transform setOffset [odb::Point {*}[$inst getOrigin]]
set stripes {}
foreach net {VDD VSS} {
  set mterm [[$inst getMaster] findMTerm $net]
  if {$mterm eq "NULL"} {
    error "pdn.tcl: the block has no $net pin"
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $m9} {
        continue
      }
      set rect [$box getBox]
      $transform apply $rect
      lappend stripes [list $net [$rect xMin] [$rect xMax]]
    }
  }
}
if {[llength $stripes] == 0} {
  error "pdn.tcl: the block has no supply pins on M9"
}
set pitch [expr {round(10.8 * $dbu)}]

# Straps over the slice: every stripe of the block, repeated at the pitch
# from the core's west edge to its east edge. A strap that would meet the
# block or its keep-out anywhere but on a pin of its own net stops at the
# keep-out, south and north.
set bounds [$inst getBBox]
set margin [expr {round($keep_out * $dbu)}]
set keep_out_left [expr {[$bounds xMin] - $margin}]
set keep_out_right [expr {[$bounds xMax] + $margin}]
set keep_out_bottom [expr {[$bounds yMin] - $margin}]
set keep_out_top [expr {[$bounds yMax] + $margin}]
set drawn 0
set landed 0
foreach net {VDD VSS} {
  set dbnet [$block findNet $net]
  $dbnet setSpecial
  set swire [odb::dbSWire_create $dbnet ROUTED]
  set lefts {}
  foreach stripe $stripes {
    lassign $stripe stripe_net left right
    if {$stripe_net eq $net} {
      lappend lefts $left
      set width [expr {$right - $left}]
    }
  }
  set first [lindex [lsort -integer $lefts] 0]
  foreach left $lefts {
    if {($left - $first) % $pitch != 0} {
      error "pdn.tcl: the $net pins of the block are not on a 10.8 um pitch"
    }
  }
  set left [expr {$first - (($first - [$core xMin]) / $pitch) * $pitch}]
  for {} {$left + $width <= [$core xMax]} {incr left $pitch} {
    set right [expr {$left + $width}]
    if {$left in $lefts} {
      odb::dbSBox_create $swire $m9 $left [$core yMin] $right [$core yMax] STRIPE
      incr landed
    } elseif {$right > $keep_out_left && $left < $keep_out_right} {
      odb::dbSBox_create $swire $m9 $left [$core yMin] $right $keep_out_bottom STRIPE
      odb::dbSBox_create $swire $m9 $left $keep_out_top $right [$core yMax] STRIPE
    } else {
      odb::dbSBox_create $swire $m9 $left [$core yMin] $right [$core yMax] STRIPE
    }
    incr drawn
  }
}
if {$landed != [llength $stripes]} {
  error "pdn.tcl: $landed straps on [llength $stripes] supply pins of the block"
}
puts "pdn.tcl: $drawn M9 straps, $landed of them on the block's supply pins"

# Blockage over the block and its keep-out while the grid is built
set blockages {}
foreach layer {M5 M6 M7 M8} {
  lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
    $keep_out_left $keep_out_bottom $keep_out_right $keep_out_top]
}

define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch 10.8 -offset 2.0
# The pairs lie at 3.0 to 7.4 um and every 10.8 um above. The block's origin
# puts one whole pair south of the keep-out and one north of it, each at
# least 1 um away (for rcb the pair 118.8 um higher).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 2.72
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}

define_pdn_grid -name straps -existing
add_pdn_connect -grid straps -layers {M8 M9} -cut_pitch 0.114

# The flow runs the grid builder next, and slice/post_pdn.tcl then takes the
# blockages away
