# Static drop of the grid before routing, at the currents that sign-off will apply
#
#   PLATFORM_DIR=... DEF=.../3_place.def OUTPUT=.../ir_estimate openroad -exit -no_init flow/ir_estimate.tcl

# This runs in OpenROAD from the DEF, as sign-off does. On rcb's placed and
# final layouts it reads 0.90%, as sign-off did, where the router's own
# solver read 0.77%.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set output $::env(OUTPUT)
file mkdir $output

# Sheet and cut resistances in ohms from the platform's wire values, which
# are in kohm per um of a minimum-width wire and kohm per cut
set rc [open $platform/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)} $line -> name value]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {$value * 1000.0 * [$layer getWidth] / $dbu}]
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)} $line -> name value]} {
    [$tech findLayer $name] setResistance [expr {$value * 1000.0}]
  }
}
close $rc
# The platform leaves M8 and M9 without resistance; sign-off takes 0.4 ohm a square
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance 0.4
}

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Power at TT. The logic has rcb's density (10.76 mW over 6,484 um2 of
# placed cells). A register file draws rcb's access power, 28.5 mW over six
# files, plus the locked figure that sign-off adds to every file. Where a
# wrapper holds two files, one takes every access and the other draws the
# locked power alone, and each choice is solved.
set density [expr {10.76e-3 / 6484.0}]
set access {fakeregfile_128x64 4.8e-3 fakeregfile_64x64 4.7e-3}
set locked {fakeregfile_128x64 3.0e-3 fakeregfile_64x64 2.0e-3}

set logic 0.0
set files {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend files [list [regsub {\d+$} [$inst getName] ""] [$inst getName] [$master getName]]
  } elseif {[$master getType] eq "CORE"} {
    set power [expr {$density * [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set logic [expr {$logic + $power}]
  } else {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
}
set files [lsort -index 1 $files]
set wrappers [lsort -unique [lmap file $files {lindex $file 0}]]
set shares [lmap wrapper $wrappers {llength [lsearch -all -index 0 $files $wrapper]}]
set cases [tcl::mathfunc::max {*}$shares]
puts [format "ir estimate: logic %.2f mW, %d register files in %d wrappers" [expr {1e3 * $logic}] [llength $files] [llength $wrappers]]

# One solve for each file position that takes the accesses, fed at the M9 pins
set worst ""
for {set case 0} {$case < $cases} {incr case} {
  set files_power 0.0
  set label "every file active"
  foreach wrapper $wrappers {
    set members [lsearch -all -inline -index 0 $files $wrapper]
    set position 0
    foreach member $members {
      lassign $member - name master
      set power [dict get $locked $master]
      if {$position == $case || [llength $members] == 1} {
        set power [expr {$power + [dict get $access $master]}]
        if {[llength $members] > 1} {
          set label "accesses on the files ending in [string range $name [string length $wrapper] end]"
        }
      }
      set_pdnsim_inst_power -inst $name -power $power
      set files_power [expr {$files_power + $power}]
      incr position
    }
  }

  foreach net {VDD VSS} supply {0.7 0.0} {
    set csv $output/ir_${case}_$net.csv
    analyze_power_grid -net $net -voltage_file $csv
    set file [open $csv]
    gets $file
    set drop -1.0
    while {[gets $file line] >= 0} {
      set fields [split $line ,]
      set voltage [lindex $fields end]
      if {abs($voltage - $supply) > $drop} {
        set drop [expr {abs($voltage - $supply)}]
        set where [lrange $fields 0 end-1]
      }
    }
    close $file
    set percent [expr {100.0 * $drop / 0.7}]
    puts [format "ir estimate: %s, files %.2f mW, %s %.3f%% (%.2f mV) at %s" \
      $label [expr {1e3 * $files_power}] $net $percent [expr {1e3 * $drop}] [join $where ", "]]
    if {$worst eq "" || $percent > [lindex $worst 0]} {
      set worst [list $percent $net $label]
    }
  }
}
puts [format "ir estimate: worst %.3f%% on %s, %s" {*}$worst]
