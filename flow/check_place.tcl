# Placed design against its constraints, macro rules and supplies

set libs $::env(PLATFORM_DIR)/lib/NLDM
set liberty_files [list $libs/fakeregfile_128x64.lib $libs/fakeregfile_64x64.lib]
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                   OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                   SEQ_${vt}_SS_nldm_220123.lib] {
    lappend liberty_files $libs/asap7sc7p5t_$group
  }
}
foreach file $liberty_files {
  read_liberty $file
}
read_db $::env(DESIGN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# Constraints of each mode
# Every warning of read_sdc counts, since an object that a constraint names
# and the netlist lacks is only a warning there.
foreach sdc $::env(SDC_FILES) {
  set mode [regsub {^rcb_} [file rootname [file tail $sdc]] {}]
  tee -variable sdc_log -quiet [list read_sdc -mode $mode $sdc]
  foreach line [split $sdc_log \n] {
    if {[regexp {WARNING|ERROR|[Ww]arning:|[Ee]rror:} $line]} {
      lappend faults "$mode: $line"
    }
  }
}

# Endpoints that check_setup finds untimed, less those that a path delay
# covers (rst_n into its synchronizer)
foreach sdc $::env(SDC_FILES) {
  set mode [regsub {^rcb_} [file rootname [file tail $sdc]] {}]
  define_scene $mode -mode $mode -liberty $liberty_files
}
foreach sdc $::env(SDC_FILES) {
  set mode [regsub {^rcb_} [file rootname [file tail $sdc]] {}]
  set_mode $mode
  tee -variable setup_log -quiet [list check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]
  foreach line [split $setup_log \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
      set endpoint [get_pins -quiet $pin]
      if {$endpoint eq ""} {
        set endpoint [get_ports -quiet $pin]
      }
      tee -variable path_log -quiet [list report_checks -to $endpoint -path_delay max -format end]
      if {[regexp {No paths} $path_log] || ![regexp {\S} $path_log]} {
        lappend faults "$mode: untimed or unclocked pin $pin"
      }
    } elseif {[regexp {\S} $line] && ![regexp {unconstrained endpoint} $line]} {
      lappend faults "$mode: $line"
    }
  }
}

# Cells
if {[catch {check_placement -verbose} message]} {
  lappend faults "check_placement: $message"
}

# Macros: fixed, inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend faults "macro $name at ($x, $y) is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Supply pins: each on a net of its kind, and each net one connected grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend faults "[expr {$unconnected - 10}] more supply pins are not on a net of their kind"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "power grid of $net: $message"
  }
}

foreach fault $faults {
  puts "FAULT $fault"
}
puts "placement check: [llength $faults] faults"
if {[llength $faults] > 0} {
  exit 1
}
