# Picture of the slice from its DEF, the block drawn from its abstract
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
set top [expr {[info exists ::env(RCB_TOP)] ? $::env(RCB_TOP) : "rcb"}]
read_lef $::env(HANDOFF)/$top.lef
read_def $::env(DEF)

set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}]
set options [list -display_option {Instances/Physical/* false}]
if {[info exists ::env(SIGNALS_ONLY)]} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
if {[info exists ::env(AREA)]} {
  lappend options -area $::env(AREA)
}
save_image -resolution $resolution {*}$options $::env(PNG)
