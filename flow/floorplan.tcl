# Block outline from the synthesized netlist, run once at RTL freeze
#
#   make -f flow/flow.mk outline
#
# The die is 3:2 (width to height) and the core is sized for 54% utilization.
# Every plain flop is counted at the area of its scan twin, because the swap
# to scan flops comes after the floorplan and would otherwise push the
# utilization past the target.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_verilog $::env(NETLIST)
link_design $::env(RCB_TOP)

set utilization 0.54
set aspect 1.5
set margin 2.16
set site_width 0.054
set row_height 0.27

# Cell and macro area
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core height in whole rows, the row count nearest the target. The die keeps
# exactly 3:2, and the core is inset by the margin on the west and south and
# by the margin plus the rest of a site on the east.
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {(-$margin + sqrt($margin * $margin + 4.0 * $aspect * $core_target)) / (2.0 * $aspect)}]
set best ""
foreach rows [list [expr {int($height / $row_height)}] [expr {int($height / $row_height) + 1}]] {
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + 2 * $margin}]
  set die_width [expr {$aspect * $die_height}]
  set sites [expr {int(($die_width - 2 * $margin) / $site_width + 1e-6)}]
  set core_width [expr {$sites * $site_width}]
  set achieved [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
  if {$best eq "" || abs($achieved - $utilization) < abs([lindex $best 0] - $utilization)} {
    set best [list $achieved $die_width $die_height $core_width $core_height]
  }
}
lassign $best achieved die_width die_height core_width core_height

set out [open $::env(OUTLINE) w]
puts $out "# Block outline, fixed at RTL freeze; written by flow/floorplan.tcl"
puts $out "#   make -f flow/flow.mk outline NETLIST=$::env(NETLIST)"
puts $out [format "# %d flops at scan area, cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
  $flops $cell_area $macro_area [expr {100.0 * $achieved}]]
puts $out [format "# die %.3f x %.3f um, %.1f um2; core %.3f x %.3f um, %.1f um2" $die_width $die_height \
  [expr {$die_width * $die_height}] $core_width $core_height [expr {$core_width * $core_height}]]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
close $out
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height [expr {100.0 * $achieved}]]
