# Pins from the frozen pin table, so that every rebuild puts each pin where the cluster expects it

# The table is named for the top unless a setting names another
if {[info exists ::env(RCB_PIN_TABLE)]} {
  set table $::env(RCB_PIN_TABLE)
} else {
  set top [expr {[info exists ::env(RCB_TOP)] ? $::env(RCB_TOP) : "rcb"}]
  set table [file normalize [file join [file dirname [info script]] .. handoff ${top}_pins.txt]]
}

set pin_size(M4) {0.084 0.024}
set pin_size(M5) {0.024 0.084}

# Clock and core reset are longer, so the cluster spine can land on them
set long_pins {clk rst_n}

set file [open $table]
set placed 0
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line edge order name layer x y
  set size $pin_size($layer)
  if {$name in $long_pins} {
    set size {0.024 0.192}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
  incr placed
}
close $file

# Every signal port must be in the table
set ports [llength [get_ports *]]
if {$placed != $ports} {
  error "pin table places $placed pins, the design has $ports ports"
}
