# DEF of one stage's database, and its netlist without taps and fill
read_db $::env(DESIGN)
write_def $::env(DEF)

if {[info exists ::env(VERILOG)]} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(VERILOG)
}
