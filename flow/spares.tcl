# Spare cells for metal-only changes, after the scan stitch
#
# Clusters sit on a grid above the register files and in the free columns
# beside them, away from the pin edges, so that every row of the core lies
# within reach of one of each kind. Every input is tied inside its cluster
# and no output is connected. The flops are clocked from clk; cts.tcl takes
# them off the clock while the tree is built and post_cts.tcl hangs each on
# the nearest free-running leaf.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)

# Cluster contents
set kinds {}
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] kind master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare master $master_name is not in the libraries"
  }
  lappend kinds [list $kind $master]
}
set tie_high_pins {}
foreach entry $::env(SPARE_TIE_HIGH) {
  lassign [split $entry :] kind pins
  dict set tie_high_pins $kind [split $pins ,]
}

# Core, register files and their pin edges
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_box [[$inst findITerm rclk] getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_side [expr {$pin_x > ($left + $right) / 2 ? "right" : "left"}]
  lappend memories [list $left $right [expr {[$box yMax] / double($dbu)}] $pin_side]
}
set memories [lsort -real -index 0 $memories]
set band_top [tcl::mathfunc::min {*}[lmap memory $memories {lindex $memory 2}]]

# With files stacked in columns, the band beside them runs up to the top of
# the tallest column; a grid row from the lowest top would land on the pin
# edges of the upper files.
if {[info exists ::env(SPARE_BAND_TOP)] && $::env(SPARE_BAND_TOP) eq "tallest"} {
  set band_top [tcl::mathfunc::max {*}[lmap memory $memories {lindex $memory 2}]]
}

# Grid above the register files
set points {}
lassign $::env(SPARE_TOP_GRID) columns rows
set column_pitch [expr {($core_right - $core_left) / $columns}]
set row_pitch [expr {($core_top - $band_top) / $rows}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend points [list [expr {$core_left + ($column + 0.5) * $column_pitch}] \
                        [expr {$band_top + ($row + 0.5) * $row_pitch}]]
  }
}

# Free columns beside the register files. A narrow channel gets one column
# of clusters against its back edge, since the edge with the pins carries
# the channel's hold buffers; a wide gap gets columns that keep clear of
# both pin edges.
set band_rows [llength $::env(SPARE_BAND_ROWS_FRACTION)]
set clearance $::env(SPARE_PIN_EDGE_CLEARANCE)
set back_offset $::env(SPARE_BACK_EDGE_OFFSET)
set gaps {}
set x $core_left
set left_side "core"
foreach memory $memories {
  lassign $memory left right top pin_side
  lappend gaps [list $x $left $left_side [expr {$pin_side eq "left" ? "pins" : "back"}]]
  set x $right
  set left_side [expr {$pin_side eq "right" ? "pins" : "back"}]
}
lappend gaps [list $x $core_right $left_side "core"]

foreach gap $gaps {
  lassign $gap left right left_side right_side
  set width [expr {$right - $left}]
  if {$width < 2 * $back_offset} {
    continue
  }
  if {$width <= $column_pitch} {
    if {$left_side eq "pins"} {
      set xs [list [expr {$right - $back_offset}]]
    } elseif {$right_side eq "pins"} {
      set xs [list [expr {$left + $back_offset}]]
    } else {
      set xs [list [expr {($left + $right) / 2}]]
    }
  } else {
    set first [expr {$left + ($left_side eq "pins" ? $clearance : $back_offset)}]
    set last [expr {$right - ($right_side eq "pins" ? $clearance : $back_offset)}]
    set count [expr {int(ceil(($last - $first) / $column_pitch)) + 1}]
    set xs {}
    for {set i 0} {$i < $count} {incr i} {
      lappend xs [expr {$first + $i * ($last - $first) / ($count - 1)}]
    }
  }
  foreach x $xs {
    foreach fraction $::env(SPARE_BAND_ROWS_FRACTION) {
      lappend points [list $x [expr {$core_bottom + $fraction * ($band_top - $core_bottom)}]]
    }
  }
}

# A column that stops more than 20 rows short of a band up to the tallest
# one leaves a pocket of rows above it, far from both the grid and the gaps;
# each such pocket gets a cluster of its own
if {[info exists ::env(SPARE_BAND_TOP)] && $::env(SPARE_BAND_TOP) eq "tallest"} {
  foreach left [lsort -unique -real [lmap memory $memories {lindex $memory 0}]] {
    set column [lsearch -all -inline -real -index 0 $memories $left]
    set top [tcl::mathfunc::max {*}[lmap memory $column {lindex $memory 2}]]
    if {$band_top - $top > 5.4} {
      set right [lindex $column 0 1]
      lappend points [list [expr {($left + $right) / 2}] [expr {($top + $band_top) / 2}]]
    }
  }
}

# Clusters
# Cells go in three rows of about 2.7 um around the cluster's point;
# detailed placement then legalizes them with the rest.
set clock_net [[$block findBTerm clk] getNet]
set row_height [expr {[[lindex [lindex $kinds 0] 1] getHeight]}]
set cluster 0
foreach point $points {
  lassign $point point_x point_y
  set name [format "%sc%02d" $prefix $cluster]
  set high [odb::dbNet_create $block ${name}_high]
  set low [odb::dbNet_create $block ${name}_low]
  set x0 [expr {round(($point_x - 1.35) * $dbu)}]
  set x $x0
  set y [expr {round($point_y * $dbu) - $row_height}]
  foreach entry $kinds {
    lassign $entry kind master
    set inst [odb::dbInst_create $block $master ${name}_$kind]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    if {$x - $x0 > 2.7 * $dbu} {
      set x $x0
      incr y $row_height
    }

    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set pin [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {[string match TIEHI* [$master getName]]} {
          $iterm connect $high
        } elseif {[string match TIELO* [$master getName]]} {
          $iterm connect $low
        }
      } elseif {$pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[dict exists $tie_high_pins $kind] && $pin in [dict get $tie_high_pins $kind]} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
    $inst setDoNotTouch 1
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  incr cluster
}
global_connect
puts "spare clusters: $cluster of [llength $kinds] cells each"
