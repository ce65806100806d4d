# Layout picture of one stage from its DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(DEF)

set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.15}]
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/*  false}]

# Macros, pins and the clock tree alone, for the small picture of the documents
if {[info exists ::env(CLOCK_NETS_ONLY)]} {
  lappend options -display_option {Nets/Signal false}
}
save_image -resolution $resolution {*}$options $::env(PNG)
