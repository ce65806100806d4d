# Register files in columns on the south core edge, each pin edge facing a
# channel that holds the read stage of its column

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set channel 12.042
if {[info exists ::env(MACRO_CHANNEL)]} {
  set channel $::env(MACRO_CHANNEL)
}

# Files stacked in each column from the south edge up, by the last part of
# their names; a column of rcb holds one file
set stack {""}

# Bottom of the next file of a column. With MACRO_STACK_ON_ROWS the upper
# files start on a row boundary, as the lower ones do at the core edge.
proc stack_top {y inst core_bottom dbu} {
  set top [expr {$y + [[$inst getMaster] getHeight] / double($dbu)}]
  if {[info exists ::env(MACRO_STACK_ON_ROWS)] && $::env(MACRO_STACK_ON_ROWS)} {
    set rows [expr {int(ceil(($top - $core_bottom) / 0.27 - 1e-6))}]
    set top [expr {$core_bottom + $rows * 0.27}]
  }
  return $top
}
if {[info exists ::env(MACRO_STACK)]} {
  set stack $::env(MACRO_STACK)
}

# The pin edge of each register file is put on an M5 track, so a via onto a
# pin sits on its outer edge. With a track inside the pin, the via's M4
# enclosure came within spacing of the macro's own M4 supply pins, which
# left 438 markers at one register file after detailed routing.
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
proc on_track {x tracks dbu} {
  set target [expr {round($x * $dbu)}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {$best / double($dbu)}]
}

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
  set inst [find_macro $macros $pattern[lindex $stack 0]]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set pin_edge [on_track [expr {$x + $width}] $m5_tracks $dbu]
  if {$pin_edge - $width < $core_left} {
    set pin_edge [on_track [expr {$x + $width + 0.048}] $m5_tracks $dbu]
  }
  set y $core_bottom
  foreach file $stack {
    set inst [find_macro $macros $pattern$file]
    place_macro -macro_name [$inst getName] -location [list [expr {$pin_edge - $width}] $y] -orientation MY
    set y [stack_top $y $inst $core_bottom $dbu]
  }
  set x [expr {$pin_edge + $channel}]
}

# Bank 1 from the east edge, pins facing west
set x $core_right
foreach pattern {*u_bank1*u_tag* *u_bank1*u_data_low* *u_bank1*u_data_high*} {
  set inst [find_macro $macros $pattern[lindex $stack 0]]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set pin_edge [on_track [expr {$x - $width}] $m5_tracks $dbu]
  if {$pin_edge + $width > $core_right} {
    set pin_edge [on_track [expr {$x - $width - 0.048}] $m5_tracks $dbu]
  }
  set y $core_bottom
  foreach file $stack {
    set inst [find_macro $macros $pattern$file]
    place_macro -macro_name [$inst getName] -location [list $pin_edge $y] -orientation R0
    set y [stack_top $y $inst $core_bottom $dbu]
  }
  set x [expr {$pin_edge - $channel}]
}

foreach inst $macros {
  $inst setPlacementStatus FIRM
}
