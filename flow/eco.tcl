# Metal-only change on a routed layout
#
# The patch file is a list of the edit commands below. They only rewire pins:
# no cell is added, removed or moved by this stage itself. The incremental
# global route is opened before the first edit, so that the router knows
# every net that changed, and the old wires of those nets are destroyed
# before it is closed.

set_thread_count $::env(NUM_CORES)
set platform $::env(PLATFORM_DIR)
set corner SS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                   OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                   SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(DESIGN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set ::touched_nets {}
set ::used_spares {}
set ::lifted {}

# Edit commands of a patch
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "patch: no net $name"
  }
  return $net
}

proc touch {net} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return
  }
  if {[lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
}

# A spare and its tie nets lose dont_touch while they are edited
proc release {inst} {
  if {[string match $::prefix* [$inst getName]] && [lsearch -exact $::used_spares $inst] < 0} {
    lappend ::used_spares $inst
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        $net setDoNotTouch 0
      }
    }
  }
}

proc pin_of {inst_name pin_name} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "patch: no pin $inst_name/$pin_name"
  }
  release $inst
  return $iterm
}

# New net
proc eco_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "patch: net $name exists"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
}

# Take a pin off its net (for a spare input, off its tie)
proc eco_lift {inst_name pin_name} {
  set iterm [pin_of $inst_name $pin_name]
  touch [$iterm getNet]
  $iterm disconnect
  lappend ::lifted $iterm
}

# Put a pin on a net, taking it off its old one
proc eco_connect {inst_name pin_name net_name} {
  set iterm [pin_of $inst_name $pin_name]
  set net [find_net $net_name]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Move a cell, which a metal-only change must never do; kept so that the
# sign-off's frozen check can be shown to catch it
proc eco_move {inst_name x y} {
  set inst [find_inst $inst_name]
  release $inst
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
}

# Patch
global_route -start_incremental
source $::env(PATCH)

# A lifted input must end on a net
set floating {}
foreach iterm $::lifted {
  if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
    lappend floating "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
if {[llength $floating] > 0} {
  puts "ECO FAIL: lifted inputs left floating: $floating"
  exit 1
}
foreach inst $::used_spares {
  $inst setDoNotTouch 1
}
foreach net $::touched_nets {
  if {[string match $prefix* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Old wires of every touched net
set touched_names [lsort [lmap net $::touched_nets {$net getName}]]
foreach net $::touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $::used_spares] spares used, [llength $touched_names] nets touched: $touched_names"
global_route -end_incremental

# Detailed route of the touched nets. Antennas must be mended by metal
# alone, since a diode or repeater would add a cell: the router's options
# for that come from ROUTE_OPTIONS.
proc route {} {
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt -verbose 1 {*}$::env(ROUTE_OPTIONS)
}

# A routed layout can stop on a pin without access (DRT-1231) on nets that
# the patch did not touch; their wires are then destroyed and routed again.
if {[catch route message]} {
  if {![regexp {DRT-1231} $message]} {
    error $message
  }
  puts "eco: $message"
  foreach net [$block getNets] {
    if {[string first [$net getName] $message] >= 0 && [$net getWire] ne "NULL"} {
      puts "eco: wires of [$net getName] destroyed"
      odb::dbWire_destroy [$net getWire]
    }
  }
  route
}
# The router's own count of what is left, after it has mended what it can
set violations [{*}$::env(ROUTE_MARKER_COUNT)]
puts "eco: $violations markers after routing"
if {$violations > 0} {
  exit 1
}
write_db $::env(OUTPUT)
