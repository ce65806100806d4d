# Pins of the slice: the clocks where the cluster delivers them, the reset and
# scan at the south edge below the block's own, on the tracks of their layers

lassign $::env(BLOCK_ORIGIN) block_x block_y

proc slice_pin {name layer x y} {
  if {$layer eq "M5"} {
    set size {0.024 0.192}
  } else {
    set size {0.192 0.024}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

# Block pins from the hand-off pin order
set top [expr {[info exists ::env(RCB_TOP)] ? $::env(RCB_TOP) : "rcb"}]
set table [file normalize $::env(HANDOFF)/${top}_pins.txt]
set file [open $table]
set block_pins {}
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line edge order name layer x y
  dict set block_pins $name [list $layer $x $y]
}
close $file
foreach name {clk rst_n hclk} {
  if {![dict exists $block_pins $name]} {
    error "pins.tcl: $table has no pin $name"
  }
}

# clk enters from the south next to the block's south-west corner, below the
# block's clk pin (x 1.068 in rcb), and rst_n beside it
slice_pin clk M5 [expr {$block_x + [lindex [dict get $block_pins clk] 1]}] 0.096
slice_pin rst_n M5 [expr {$block_x + [lindex [dict get $block_pins rst_n] 1]}] 0.096

# hclk enters from the west, level with the block's hclk pin (y 48.780 in rcb)
slice_pin hclk M4 0.096 [expr {$block_y + [lindex [dict get $block_pins hclk] 2]}]

# scan_en and the scan chains on the south edge, below the block's scan pins
set placed 3
dict for {name pin} $block_pins {
  lassign $pin layer x y
  if {[string match scan_* $name]} {
    slice_pin $name $layer [expr {$block_x + $x}] 0.096
    incr placed
  }
}

set ports [llength [get_ports *]]
if {$placed != $ports} {
  error "pins.tcl places $placed pins, the slice has $ports ports"
}
