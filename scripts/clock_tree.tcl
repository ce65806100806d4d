# Insertion delay and skew of clk on the routed block, at one corner in one mode
#
#   CORNER=SS MODE=func SDC=constraints/rcb_func.sdc DEF=... SPEF=... OUT=dir \
#     openroad -no_splash -exit scripts/clock_tree.tcl

set insertion_limit 350.0
set skew_limit 80.0
set judged_corner SS

proc stop {message} {
  puts "FAIL  clock_tree  $message"
  exit 1
}

foreach name {CORNER MODE SDC DEF SPEF OUT SPARE_PREFIX} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
foreach path [concat $::env(DEF) $::env(SPEF) $::env(SDC)] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}
file mkdir $::env(OUT)

# Libraries of the corner
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
suppress_message STA 1212
set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_{R,L,SL}VT_${corner}_nldm_2\[12\]????.lib.gz]
if {[llength $libraries] != 12} {
  stop "expected 12 combinational libraries for corner $corner, found [llength $libraries]"
}
foreach library $libraries {
  read_liberty $library
}

# The clock gates' arcs from CLK to GCLK are read without their when
# conditions. With scan_en held high and ENA unknown, the timer otherwise
# drops the rising arc of some gates, and their registers lose the clock.
set liberty_dir $::env(OUT)/liberty_${mode}_${corner}
file mkdir $liberty_dir
foreach vt {R L SL} {
  set source $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  if {[catch {open $source} input]} {
    stop "cannot read $source"
  }
  set copy $liberty_dir/[file tail $source]
  set output [open $copy w]
  foreach line [split [read $input] \n] {
    if {![string match {*when : "(ENA) + (!ENA \* SE)";*} $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
  read_liberty $copy
}
file delete -force $liberty_dir

# The register files have a typical view only, which serves every corner.
set macros {fakeregfile_128x64 fakeregfile_64x64}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}

if {[catch {read_def $::env(DEF)} message]} {
  stop "cannot read $::env(DEF): $message"
}

# Sign-off modes hold scan_en by case analysis, which the functional SDC
# applies only when it sees the mode's name.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
foreach sdc $::env(SDC) {
  if {[catch {read_sdc $sdc} message]} {
    stop "cannot read $sdc: $message"
  }
}
if {[llength [get_clocks -quiet clk]] != 1} {
  stop "the SDC defines no clock clk"
}
if {[catch {read_spef $::env(SPEF)} message]} {
  stop "cannot read $::env(SPEF): $message"
}

# Clock network from the port, through buffers, inverters and gates
set block [ord::get_db_block]
set port [$block findBTerm clk]
if {$port eq "NULL"} {
  stop "the layout has no port clk"
}
set tree_nets [list [$port getNet]]
set tree_cells {}
set sink_pins {}
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  foreach iterm [[lindex $tree_nets $index] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
      lappend tree_cells [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend tree_nets [$output getNet]
        }
      }
    } else {
      lappend sink_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# Every net of the tree must carry extracted parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [sta::redirect_string_end]
set missing 0
foreach cell $tree_cells {
  foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
    if {[string first " [get_full_name $pin]\n" $unannotated] >= 0} {
      incr missing
    }
  }
}
if {[llength $tree_cells] == 0} {
  stop "no buffer or gate found below the port clk"
}
if {$missing > 0} {
  stop "$missing nets of the clock tree carry no parasitics from $::env(SPEF)"
}

# Sinks: register clock pins and the register files' clock pins
set register_clock_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
set registers 0
set register_files 0
set arrivals {}
foreach name $sink_pins {
  set pin [get_pins $name]
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[lsearch $macros $master] >= 0} {
    incr register_files
  } elseif {[dict exists $register_clock_pins [get_full_name $pin]]} {
    incr registers
  } else {
    stop "$name ($master) is on the clock tree but is neither a register nor a register file"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    stop "$name has no arrival of clk"
  }
  lappend arrivals [list $arrival $name $master]
}
if {$registers == 0 || $register_files != 2 * [llength [get_cells -filter "ref_name =~ fakeregfile*"]]} {
  stop "found $registers register and $register_files register-file clock pins"
}
set arrivals [lsort -real -index 0 $arrivals]

set listing [open $::env(OUT)/arrivals_${mode}_${corner}.tsv w]
puts $listing "# arrival_ps\tpin\tcell"
foreach row $arrivals {
  puts $listing [join $row \t]
}
close $listing

# Figures
# Insertion and skew are taken on the late arrivals, which carry the mode's
# 5% derate. The spread down to the earliest early arrival is printed too.
lassign [lindex $arrivals 0] earliest earliest_pin earliest_master
lassign [lindex $arrivals end] latest latest_pin latest_master
set skew [expr {$latest - $earliest}]
set macro_arrivals {}
set register_arrivals {}
set early_arrivals {}
foreach row $arrivals {
  if {[lsearch $macros [lindex $row 2]] >= 0} {
    lappend macro_arrivals [lindex $row 0]
  } else {
    lappend register_arrivals [lindex $row 0]
  }
  lappend early_arrivals [get_property [get_pins [lindex $row 1]] arrival_min_rise]
}
set early_skew [expr {$latest - [tcl::mathfunc::min {*}$early_arrivals]}]

# A figure set at a register-file pin rests on its typical-only pin
# capacitance, and is marked as an estimate.
proc basis {args} {
  global macros
  foreach master $args {
    if {[lsearch $macros $master] >= 0} {
      return estimate
    }
  }
  return measured
}

# The same without the spare flops
set functional [lsearch -all -inline -not -glob -index 1 $arrivals $::env(SPARE_PREFIX)*]
set spare_sinks [expr {[llength $arrivals] - [llength $functional]}]
set functional_latest [lindex $functional end 0]
set functional_skew [expr {$functional_latest - [lindex $functional 0 0]}]

set verdict info
if {$corner eq $judged_corner} {
  set verdict PASS
  if {$latest > $insertion_limit || $skew > $skew_limit || $functional_skew > $skew_limit} {
    set verdict FAIL
  }
}
set summary [format "%-5s %-6s %-3s insertion %6.1f ps (%s)  skew %5.1f ps (%s)  sinks %d, %d on register files at %.1f to %.1f ps (estimate)  registers alone %.1f to %.1f ps  late minus early %.1f ps" \
  $verdict $mode $corner $latest [basis $latest_master] $skew [basis $latest_master $earliest_master] \
  [llength $arrivals] $register_files [lindex $macro_arrivals 0] [lindex $macro_arrivals end] \
  [lindex $register_arrivals 0] [lindex $register_arrivals end] $early_skew]
append summary [format "  without the %d spare flops: insertion %.1f ps  skew %.1f ps" \
  $spare_sinks $functional_latest $functional_skew]
puts $summary
puts "      latest   $latest_pin"
puts "      earliest $earliest_pin"

set row [open $::env(OUT)/summary_${mode}_${corner}.txt w]
puts $row $summary
close $row

if {$verdict eq "FAIL"} {
  exit 1
}
