# Parasitics of the routed block for the hand-off, extracted from the final
# DEF as the sign-off extracts them

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Cut resistances
# The technology LEF gives the cuts none, so they come from the platform's RC
# settings, in kilohms there. V9 takes V8's value, since none is given for it.
set source [open $platform/setRC.tcl]
set settings [read $source]
close $source
set cuts {V0 0.0}
foreach {line layer kilohms} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} $settings] {
  dict set cuts $layer [expr {double([format %.6g [expr {$kilohms * 1000.0}]])}]
}
if {![dict exists $cuts V8] || [dict size $cuts] != 9} {
  error "setRC.tcl gives [expr {[dict size $cuts] - 1}] cut resistances, not V1 to V8"
}
dict set cuts V9 [dict get $cuts V8]
set tech [ord::get_db_tech]
dict for {layer ohms} $cuts {
  [$tech findLayer $layer] setResistance $ohms
  puts [format "cut %s %.1f ohm" $layer $ohms]
}

# One extraction model serves every corner, as in sign-off
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
