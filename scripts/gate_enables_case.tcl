# Signed-off layout with one register-file clock gate broken, for the gate check to reject
#
#   EDIT=grant|bypass ODB=final.odb OUT=broken.odb openroad -no_splash -exit scripts/gate_enables_case.tcl

proc stop {message} {
  puts "FAIL  gate_enables_case  $message"
  exit 1
}

foreach name {EDIT ODB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]

proc instance {pattern} {
  set names [lsort [lmap inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match $pattern [string map {\\ {}} $name]]} continue
    set name
  }]]
  if {[llength $names] == 0} {
    stop "no instance matches $pattern"
  }
  return [$::block findInst [lindex $names 0]]
}

set gate [instance {u_bank0.u_tag*u_read_gate.u_icg}]
set grant [instance {u_bank0.u_s0_gate.u_icg}]
puts "gate [$gate getName]"

switch $::env(EDIT) {
  grant {
    # Tag read enable on the S0 gate's enable, which is the bank's grant
    set enable [$gate findITerm ENA]
    set net [[$grant findITerm ENA] getNet]
    $enable disconnect
    $enable connect $net
    puts "ENA moved to net [$net getName]"
  }
  bypass {
    # Register file clocked from the gate's own clock
    set clock [[$gate findITerm CLK] getNet]
    foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$sink isInputSignal]} {
        $sink disconnect
        $sink connect $clock
        puts "[[$sink getInst] getName]/[[$sink getMTerm] getName] moved to net [$clock getName]"
      }
    }
  }
  default {
    stop "EDIT is $::env(EDIT), not grant or bypass"
  }
}
write_db $::env(OUT)
