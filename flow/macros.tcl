# Register files flush on the south core edge, each pin edge facing a
# channel that holds that memory's read stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set site_width 0.054
set channel 12.042

# Register files by master and by name
set macros {}
foreach inst [$block getInsts] {
  if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
    lappend macros $inst
  }
}
proc find_macro {macros pattern} {
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no register file matches $pattern"
}

# Bank 0 from the west edge, mirrored so that its pins face east
set x $core_left
foreach pattern {*u_bank0*u_tag* *u_bank0*u_data_low* *u_bank0*u_data_high*} {
  set inst [find_macro $macros $pattern]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation MY
  set x [expr {$x + round(($width + $channel) / $site_width) * $site_width}]
}

# Bank 1 from the east edge, pins facing west
set x $core_right
foreach pattern {*u_bank1*u_tag* *u_bank1*u_data_low* *u_bank1*u_data_high*} {
  set inst [find_macro $macros $pattern]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set x [expr {$x - round($width / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation R0
  set x [expr {$x - round($channel / $site_width) * $site_width}]
}

foreach inst $macros {
  $inst setPlacementStatus FIRM
}
