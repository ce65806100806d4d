# The slice read for timing, one way, mode and corner: the cells, the block
# as its model (WAY model) or its netlist and parasitics (WAY flat), the
# slice's netlist, parasitics and constraints. Sourced by timing.tcl and
# trace_port.tcl, with the helpers that find a pin's neighbour register and
# the block's pins behind it.

set way $::env(WAY)
set mode $::env(MODE)
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF)
set top [expr {[info exists ::env(RCB_TOP)] ? $::env(RCB_TOP) : "rcb"}]
set libs $platform/lib/NLDM
if {[llength [info commands suppress_message]]} {
  suppress_message STA 1212
}

if {$way eq "model"} {
  # Cells of the slice, and the block as its model
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $handoff/$top.lef
  foreach group {AO OA SIMPLE} {
    read_liberty $libs/asap7sc7p5t_${group}_LVT_${corner}_nldm_211120.lib.gz
  }
  read_liberty $libs/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
  set model [expr {[info exists ::env(MODEL_LIB)] ? $::env(MODEL_LIB) : "$handoff/${top}_$corner.lib"}]
  read_liberty $model
} elseif {$way eq "flat"} {
  # Cells of the slice and of the block, and the block's netlist. The flat
  # session runs in sta, which keeps the hierarchy and needs no LEF.
  set register_files {fakeregfile_128x64 fakeregfile_64x64}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty $libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  }

  # The clock gates' CLK to GCLK arcs go in without their when condition, as
  # in the block's own timing, so that no gate loses its rising arc in the
  # shift mode.
  foreach vt {LVT RVT SLVT} {
    set source [open $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    set text [read $source]
    close $source
    set copy [file tempfile copy_path slice_seq_${vt}.lib]
    foreach line [split $text \n] {
      if {![string match {*when : "(ENA) + (!ENA \* SE)";*} $line]} {
        puts $copy $line
      }
    }
    close $copy
    read_liberty $copy_path
    file delete $copy_path
  }
  foreach macro $register_files {
    read_liberty $libs/$macro.lib
  }
  read_verilog $handoff/$top.v
} else {
  error "WAY is model or flat, not $way"
}

read_verilog $::env(NETLIST)
link_design rcb_slice
read_spef $::env(SPEF)
if {$way eq "flat"} {
  # The block's parasitics with their coupling grounded (ground_couplings.py),
  # since read under the instance the timer loses couplings at the block pins
  read_spef -path u_rcb $::env(BLOCK_SPEF)
}

# Parasitics
# Every driver that has loads must be annotated. The registers that capture
# the block's outputs leave QN open, and so do some cells of the block.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "unparsed parasitic annotation report"
}
set listed [regexp -all -inline -line {^ (\S+)$} $annotation]
set loaded {}
foreach {line name} $listed {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $pin] != 1} {
    error "unannotated driver $name not found"
  }
  set net [$pin net]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  }
}
if {$partial > 0 || [llength $loaded] > 0} {
  error "parasitics missing: $partial drivers in part, [llength $loaded] with loads ([lrange $loaded 0 4])"
}

# Constraints
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {$way eq "flat"} {
  # The block's own constraints time its register files 10% either way,
  # since their Liberty is typical only
  set register_file_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
  set_timing_derate -early -cell_delay 0.90 $register_file_cells
  set_timing_derate -late -cell_delay 1.10 $register_file_cells
}

# Pins of the block: the block itself in the model, its first cells in flat.
# The flat session keeps the hierarchy, so a pin of the block instance stands
# for the cells inside that its net reaches.
proc block_pins {pins} {
  set inside {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {![string match u_rcb/* $name]} {
      continue
    }
    if {$::way eq "flat" && [get_property $pin is_hierarchical]} {
      set net [get_nets -quiet $name]
      if {[llength $net] == 0} {
        set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
      }
      if {[llength $net] != 1} {
        error "no net inside the block behind $name"
      }
      lappend inside {*}[get_pins -of_objects $net -filter "direction == input"]
    } else {
      lappend inside $pin
    }
  }
  return $inside
}

proc neighbour {edge name} {
  regsub {\[(\d+)\]$} $name {_\1} flat
  switch $edge {
    north {
      if {![regexp {^ingress(\d)_} $name -> port]} {
        error "north pin $name is no ingress pin"
      }
      return u_core${port}_$flat
    }
    east {return u_l2_$flat}
    west {return u_fabric_$flat}
  }
  error "pin $name on the $edge edge has no neighbour"
}

# Block pins that a register pin reaches through the slice's buffers: loads
# of its output (forward) or the driver of its input (backward)
proc reach {pin way} {
  set found {}
  set frontier [list $pin]
  while {[llength $frontier] > 0} {
    set next {}
    foreach from $frontier {
      set net [$from net]
      if {$net eq "NULL"} {
        continue
      }
      set side [expr {$way eq "forward" ? "input" : "output"}]
      foreach other [get_pins -of_objects $net -filter "direction == $side"] {
        set name [get_full_name $other]
        if {[string match u_rcb/* $name]} {
          if {$way eq "forward"} {
            lappend found {*}[block_pins [list $other]]
          } else {
            lappend found $other
          }
        } elseif {![regexp {^u_(core\d|l2|fabric)_} $name]} {
          set cell [get_cells -of_objects $other]
          set toward [expr {$way eq "forward" ? "output" : "input"}]
          lappend next {*}[get_pins -of_objects $cell -filter "direction == $toward"]
        }
      }
    }
    set frontier $next
  }
  return $found
}
