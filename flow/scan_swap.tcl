# Scan flop swap, before placement
#
# Every DFFHQN becomes the SDFH of the same drive and flavour. Both have only
# QN, so the function is kept. The masters differ in their pins, which
# swapMaster refuses, so each flop is created anew under its own name.

set db [ord::get_db]
set block [ord::get_db_block]

# Scan enable and scan input held low until stitching
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_hold_tie]
set hold_net [odb::dbNet_create $block scan_hold]
[$tie findITerm L] connect $hold_net

set flops {}
foreach inst [$block getInsts] {
  if {[string match DFFHQNx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $hold_net
  [$scan findITerm SI] connect $hold_net
}
puts "scan flops swapped: [llength $flops]"
