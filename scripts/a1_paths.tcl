# Worst paths through the spares that A1 wires, at one corner: setup (max) or hold (min)

set libs $::env(PLATFORM_DIR)/lib/NLDM
set corner $::env(CORNER)
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                   OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                   SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $libs/asap7sc7p5t_$group
  }
}
read_liberty $libs/fakeregfile_128x64.lib
read_liberty $libs/fakeregfile_64x64.lib
read_db $::env(ODB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
set ::SIGNOFF_MODE 1
read_sdc $::env(SDC)
set delay $::env(DELAY)

# One report through each used spare's output. The kit's Liberty counts time in ps.
set spares [lsort [split $::env(SPARES) ,]]
foreach spare $spares {
  set pin [get_pins $spare/Y]
  if {[llength $pin] != 1} {
    puts "A1 PATHS FAIL: no output pin on $spare"
    exit 1
  }
  report_checks -path_delay $delay -through $pin -fields {slew cap fanout} -digits 1
  set path [find_timing_paths -path_delay $delay -through $pin]
  if {[llength $path] == 0} {
    puts "A1 PATHS FAIL: no timed path through $spare/Y"
    exit 1
  }
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "a1 %s %s through %s: slack %.1f ps, %s -> %s" $delay $corner $spare $slack $start $end]
}
