# Hold repair of the routed slice on its own nets, the block as its models

set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF)
set top [expr {[info exists ::env(RCB_TOP)] ? $::env(RCB_TOP) : "rcb"}]
set libs $platform/lib/NLDM
set margin $::env(HOLD_MARGIN)

# Corners
# Hold is repaired at FF, and SS keeps the setup of the paths the buffers
# land on
define_corners slow fast
foreach corner {slow fast} corner_name {SS FF} {
  foreach group {AO OA SIMPLE} {
    read_liberty -corner $corner $libs/asap7sc7p5t_${group}_LVT_${corner_name}_nldm_211120.lib.gz
  }
  read_liberty -corner $corner $libs/asap7sc7p5t_INVBUF_LVT_${corner_name}_nldm_220122.lib.gz
  read_liberty -corner $corner $libs/asap7sc7p5t_SEQ_LVT_${corner_name}_nldm_220123.lib
  read_liberty -corner $corner $handoff/${top}_${corner_name}.lib
}

read_db $::env(DESIGN)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

puts "hold_repair: before"
report_worst_slack -min -digits 2
report_worst_slack -max -digits 2
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 2

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair
remove_fillers
global_route -start_incremental
# The router's own options, if tools/ names any, keep it from padding ends
# that already meet the margin
set options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]
repair_timing -hold -hold_margin $margin -setup_margin 0 {*}$options -verbose
detailed_placement
check_placement -verbose

# Nets that the repair touched get new routes
set added {}
set resized {}
set touched {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $before [$inst getName]]} {
    lappend added [$inst getName]
  } elseif {[dict get $before [$inst getName]] ne $master} {
    lappend resized "[$inst getName] [dict get $before [$inst getName]] $master"
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
puts "hold_repair: [llength $added] cells added, [llength $resized] resized, [dict size $touched] nets touched"
global_route -end_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {[dict size $touched] > 0} {
  detailed_route -output_drc $::env(OUTPUT).drc.rpt -verbose 1
}

set fillers {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
filler_placement $fillers
check_placement -verbose
global_connect

# Extraction and results
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUTPUT).spef
read_spef $::env(OUTPUT).spef
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match TAPCELL* [$master getName]] || [$master getName] in $fillers} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUTPUT).v

puts "hold_repair: after"
report_worst_slack -min -digits 2
report_worst_slack -max -digits 2
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 2
foreach name $added {
  set inst [$block findInst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  puts "hold_repair: added $name [[$inst getMaster] getName] on [join $nets { to }]"
}
foreach line $resized {
  puts "hold_repair: resized $line"
}
