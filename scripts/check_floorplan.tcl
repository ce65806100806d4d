# Floorplan and scan check of the placed block
#
#   FLOORPLAN_DEF=... PLACED_DEF=... CONFIG=flow/config.mk OUTLINE=flow/outline.mk \
#     openroad -exit -no_init scripts/check_floorplan.tcl
#
# Prints PASS or FAIL for each item and exits 1 on any failure, or when an
# input cannot be read.

set failures 0
proc report {item ok message} {
  global failures
  if {$ok} {
    puts [format "PASS  %-22s %s" $item $message]
  } else {
    puts [format "FAIL  %-22s %s" $item $message]
    incr failures
  }
}
proc stop {message} {
  puts "FAIL  inputs                 $message"
  exit 1
}

# Make variables from the flow settings. A variant's file includes the base
# settings by a path relative to its own folder, read in place.
proc read_settings {path {settings {}}} {
  if {[catch {open $path} file]} {
    stop "cannot read $path"
  }
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*include\s+(?:.*\))?([^)\s]+)\s*$} $line -> included]} {
      set settings [read_settings [file join [file dirname $path] $included] $settings]
    } elseif {[regexp {^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}

foreach name {FLOORPLAN_DEF PLACED_DEF CONFIG OUTLINE PLATFORM_DIR} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    stop "$name is not set or cannot be read"
  }
}
set config [read_settings $::env(CONFIG)]
set outline [read_settings $::env(OUTLINE)]
foreach name {DIE_AREA CORE_AREA} {
  if {![dict exists $outline $name]} {
    stop "$::env(OUTLINE) has no $name"
  }
}

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Utilization at the floorplan, with the scan flops in
if {[catch {read_def $::env(FLOORPLAN_DEF)} message]} {
  stop "cannot read $::env(FLOORPLAN_DEF): $message"
}
set block [ord::get_db_block]
set plain 0
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr plain
  }
  set total [expr {$total + [area $master]}]
}
lassign [dict get $outline CORE_AREA] core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100.0 * $total / $core_area}]
report utilization [expr {abs($utilization - 54.0) <= 0.5 && $plain == 0}] \
  [format "%.2f%% of the core at the floorplan (target 54 +- 0.5), %d flops without scan" $utilization $plain]

# The placed design from here on
odb::dbChip_destroy [[ord::get_db] getChip]
if {[catch {read_def $::env(PLACED_DEF)} message]} {
  stop "cannot read $::env(PLACED_DEF): $message"
}
set block [ord::get_db_block]
puts [format "info: %d instances in the placed design" [llength [$block getInsts]]]

# Outline: 3:2 and as fixed at RTL freeze
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
lassign [dict get $outline DIE_AREA] - - frozen_width frozen_height
report outline [expr {abs($width / $height - 1.5) < 0.002 && abs($width - $frozen_width) < 0.001 && abs($height - $frozen_height) < 0.001}] \
  [format "die %.3f x %.3f um, width to height %.4f, frozen %.3f x %.3f" $width $height [expr {$width / $height}] $frozen_width $frozen_height]

# Register files: six columns on the south core edge, bank 0 mirrored. A
# column holds one file, or the files that MACRO_STACK names from the edge
# up, each standing on the one below.
set stack {""}
if {[dict exists $config MACRO_STACK]} {
  set stack [dict get $config MACRO_STACK]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
report macro_count [expr {[llength $macros] == 6 * [llength $stack]}] "[llength $macros] register files"
set expected {*u_bank0*u_tag* MY *u_bank0*u_data_low* MY *u_bank0*u_data_high* MY
              *u_bank1*u_tag* R0 *u_bank1*u_data_low* R0 *u_bank1*u_data_high* R0}
foreach {column orient} $expected {
  set below ""
  foreach file $stack {
    set pattern $column$file
    set found {}
    foreach inst $macros {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    set name [string trim $pattern *]
    if {[llength $found] != 1} {
      report "macro $name" 0 "[llength $found] instances match"
      set below missing
      continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set inside [expr {[microns [$box xMin]] >= $core_left - 0.001 && [microns [$box xMax]] <= $core_right + 0.001}]
    if {$below eq ""} {
      set stands [expr {abs([microns [$box yMin]] - $core_bottom) < 0.001}]
      set where "on the south core edge"
    } elseif {$below eq "missing"} {
      set stands 0
      set where "on a missing file"
    } else {
      # place_macro puts a file on a 0.048 um grid, so a 28 um tag file
      # leaves 32 nm below the next; less than a row is still standing on it
      set under [$below getBBox]
      set gap [expr {[$box yMin] - [$under yMax]}]
      set stands [expr {$gap >= 0 && [microns $gap] < 0.27 && [$box xMin] == [$under xMin]}]
      set where [format "%.3f um above %s" [microns $gap] [$below getName]]
    }
    report "macro $name" [expr {[$inst getOrient] eq $orient && $fixed && $on_grid && $stands && $inside}] \
      [format "%s at (%.3f, %.3f), %s, fixed %d, on grid %d, %s %d" \
        [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [$inst getPlacementStatus] $fixed $on_grid $where $stands]
    set below $inst
  }
}

# Channels: each pin edge faces at least 10 um free of other register files
set narrow {}
foreach inst $macros {
  set box [$inst getBBox]
  set pins_east [expr {[$inst getOrient] eq "MY"}]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {$pins_east && [$other_box xMin] >= [$box xMax]} {
      set gap [microns [expr {[$other_box xMin] - [$box xMax]}]]
    } elseif {!$pins_east && [$other_box xMax] <= [$box xMin]} {
      set gap [microns [expr {[$box xMin] - [$other_box xMax]}]]
    } else {
      continue
    }
    if {$gap < 10.0} {
      lappend narrow "[$inst getName] [format %.2f $gap]"
    }
  }
}
report channels [expr {[llength $narrow] == 0}] [expr {[llength $narrow] ? "narrow: $narrow" : "every pin edge faces 10 um or more"}]

# Keep-out: no standard cell within 1 um of a register file
set halo [expr {int(1.0 * [$block getDbUnitsPerMicron])}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
    }
  }
}
report keep_out [expr {$intruders == 0}] "$intruders cells within 1 um of a register file"

# Pins: side of each group, ingress order, clock corner, layers
proc side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  foreach {edge distance} [list \
      left [expr {[$box xMin] - [$die xMin]}] right [expr {[$die xMax] - [$box xMax]}] \
      bottom [expr {[$box yMin] - [$die yMin]}] top [expr {[$die yMax] - [$box yMax]}]] {
    if {$distance == 0} {
      return $edge
    }
  }
  return inside
}
proc pin_layer {bterm} {
  return [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
}
set sides {ingress* top l2_* right ahb_* left hclk left scan_* bottom clk bottom rst_n bottom}
set misplaced {}
set unplaced 0
set high_layer {}
set allowed_layers {}
set signal_layers {}
set order_low [string range [dict get $config MIN_ROUTING_LAYER] 1 end]
set order_high [string range [dict get $config MAX_ROUTING_LAYER] 1 end]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    incr unplaced
    continue
  }
  set layer [[pin_layer $bterm] getRoutingLevel]
  if {$layer > $order_high || $layer < $order_low} {
    lappend high_layer $name
  }
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      if {[side $bterm] ne $edge} {
        lappend misplaced "$name on [side $bterm]"
      }
      break
    }
  }
}
report pin_sides [expr {[llength $misplaced] == 0 && $unplaced == 0}] \
  "[llength $misplaced] on a wrong side, $unplaced unplaced [lrange $misplaced 0 4]"
report pin_layers [expr {[llength $high_layer] == 0}] \
  "[llength $high_layer] signal pins outside M$order_low to M$order_high [lrange $high_layer 0 4]"

set spans {}
for {set port 0} {$port < 4} {incr port} {
  set low ""
  set high ""
  foreach bterm [$block getBTerms] {
    if {[string match ingress${port}_* [$bterm getName]]} {
      set x [[[lindex [$bterm getBPins] 0] getBBox] xMin]
      if {$low eq "" || $x < $low} { set low $x }
      if {$high eq "" || $x > $high} { set high $x }
    }
  }
  lappend spans [list $port $low $high]
}
set ordered 1
for {set port 1} {$port < 4} {incr port} {
  if {[lindex $spans $port 1] <= [lindex $spans [expr {$port - 1}] 2]} {
    set ordered 0
  }
}
report ingress_order $ordered [join [lmap span $spans {format "port %d %.1f-%.1f um" [lindex $span 0] [microns [lindex $span 1]] [microns [lindex $span 2]]}] ", "]

set corner_ok 1
foreach name {clk rst_n} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  if {[microns [$box xMax]] > 5.0 || [side [$block findBTerm $name]] ne "bottom"} {
    set corner_ok 0
  }
}
report clock_corner $corner_ok "clk and rst_n on the south edge within 5 um of the west corner"

# Routing layers in the settings, and on any wires present
set max_layer [dict get $config MAX_ROUTING_LAYER]
set wires_high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set high 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT]} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    if {[$layer getRoutingLevel] > $order_high} {
      set high 1
    }
  }
  incr wires_high $high
}
report routing_layers [expr {$max_layer eq "M7" && [dict get $config MIN_ROUTING_LAYER] eq "M2" && $wires_high == 0}] \
  "signals on [dict get $config MIN_ROUTING_LAYER] to $max_layer, $wires_high nets wired above it"

# Scan chains, traced through buffers from scan_in to scan_out
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}
proc driver_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          set next [[$inst findITerm A] getNet]
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
          set next [[$inst findITerm CLK] getNet]
        } else {
          return "cell [[$inst getMaster] getName]"
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return none
    }
    set net $next
  }
}
# Scan inputs and scan outputs that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      }
    }
  }
  return $found
}

# Spare flops are counted apart: off every chain, with SE on a tie-low
if {![dict exists $config SPARE_PREFIX]} {
  stop "$::env(CONFIG) has no SPARE_PREFIX"
}
set spare_prefix [dict get $config SPARE_PREFIX]
set scan_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match $spare_prefix* [$inst getName]]} {
    lappend spare_flops $inst
  } else {
    lappend scan_flops $inst
  }
}
set problems {}
set lengths {}
set domains {}
array set chain_of {}
for {set i 0} {$i < 16} {incr i} {
  set port [$block findBTerm scan_in\[$i\]]
  if {$port eq "NULL"} {
    lappend problems "no port scan_in\[$i\]"
    continue
  }
  set loads [scan_loads [$port getNet]]
  set length 0
  set chain_domains {}
  set last ""
  while {1} {
    if {[llength $loads] != 1} {
      lappend problems "chain $i breaks after $length flops ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind load
    if {$kind eq "port"} {
      if {$load ne "scan_out\[$i\]"} {
        lappend problems "chain $i ends on $load"
      }
      break
    }
    if {[info exists chain_of($load)]} {
      lappend problems "[$load getName] is on chains $chain_of($load) and $i"
      break
    }
    set chain_of($load) $i
    incr length
    set last $load
    lappend chain_domains [driver_port [[$load findITerm CLK] getNet]]
    set loads [scan_loads [[$load findITerm QN] getNet]]
  }
  set chain_domains [lsort -unique $chain_domains]
  if {[llength $chain_domains] > 1} {
    lappend problems "chain $i crosses domains $chain_domains"
  }
  if {$last ne "" && [string match *first_stage* [$last getName]]} {
    lappend problems "chain $i ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
  lappend domains [lindex $chain_domains 0]
}
set off_chain [expr {[llength $scan_flops] - [array size chain_of]}]
set enable_missing 0
foreach inst $scan_flops {
  if {[driver_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    incr enable_missing
  }
}
set spares_misplaced 0
foreach inst $spare_flops {
  if {[info exists chain_of($inst)] || ![string match "cell TIELO*" [driver_port [[$inst findITerm SE] getNet]]]} {
    incr spares_misplaced
  }
}
set clk_lengths {}
foreach length $lengths domain $domains {
  if {$domain eq "clk"} {
    lappend clk_lengths $length
  }
}
set clk_lengths [lsort -integer $clk_lengths]
set balanced [expr {[llength $clk_lengths] == 15 && [lindex $clk_lengths end] - [lindex $clk_lengths 0] <= 2}]
set hclk_chains [llength [lsearch -all $domains hclk]]
report scan_chains [expr {[llength $problems] == 0 && $off_chain == 0 && $enable_missing == 0 && $balanced && $hclk_chains == 1}] \
  "16 chains of [join $lengths { }] flops ([join [lsort -unique $domains] {, }]), $off_chain scan flops off any chain, $enable_missing SE pins not on scan_en [lrange $problems 0 3]"
report spare_flops [expr {[llength $spare_flops] > 0 && $spares_misplaced == 0}] \
  "[llength $spare_flops] spare flops apart from the chains, $spares_misplaced on a chain or with SE off a tie-low"

if {$failures} {
  puts "check_floorplan: $failures item(s) failed"
  exit 1
}
puts "check_floorplan: all items pass"
