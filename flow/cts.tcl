# Before the clock tree

# The tree runs on M5 and above, and the platform's clock wire estimate
# (51 ohm/um) is far above M5's 19 ohm/um
set_wire_rc -clock -layer M5

# The register files' clock pins come off the clock while the tree is built.
# Left on, the builder gives them a tree of their own, clocked well before the
# registers. post_cts.tcl hangs each one on a buffer of its own.
# A port behind a clock gate of its own (the derivative's) comes off through
# the gate's clock pin, so that the gate stays in front of it.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
    foreach pin {rclk wclk} {
      set iterm [$inst findITerm $pin]
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
          set iterm [[$driver getInst] findITerm CLK]
        }
      }
      lappend ::memory_clock_pins [list [$inst getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

# Spare flops are no sinks of the tree either: a lone spare on a lightly
# loaded leaf would become the earliest register, which the register files'
# clock buffers follow. post_cts.tcl hangs them on the nearest leaf.
set ::spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend ::spare_flops $inst
    $inst setDoNotTouch 0
    [$inst findITerm CLK] disconnect
    $inst setDoNotTouch 1
  }
}
puts "spare flops off the clock: [llength $::spare_flops]"
