# Scan chains of the final netlist, traced from each scan_in to its scan_out
#
#   RCB_TOP=rcb NETLIST=6_final.v CHAINS=scan_chains.txt OUT=chains.txt \
#     openroad -no_splash -exit scripts/scan_chains.tcl
#
# Writes one line for each chain (chain, length, inversions, clock) for the
# shift testbench, and fails where the netlist and the chain list disagree.

set chain_count 16

proc stop {message} {
  puts "FAIL  scan_chains  $message"
  exit 1
}

foreach name {NETLIST CHAINS OUT RCB_TOP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach name {NETLIST CHAINS} {
  if {![file readable $::env($name)]} {
    stop "cannot read $::env($name)"
  }
}

# Chain list from the flow: chain position clock instance
proc plain {name} {
  return [string map {\\ ""} $name]
}
set listed [dict create]
set file [open $::env(CHAINS)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$} $line -> chain position clock instance]} {
    stop "cannot read the line '$line' of $::env(CHAINS)"
  }
  dict lappend listed $chain [list $position $clock [plain $instance]]
}
close $file

# Netlist on the kit's LEF views
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
suppress_message ORD 2011
if {[catch {read_verilog $::env(NETLIST); link_design $::env(RCB_TOP)} message]} {
  stop "cannot read $::env(NETLIST): $message"
}
set block [ord::get_db_block]

# Next scan stage behind a net, through buffers and inverters. Returns a list
# of stages, each as {kind name inversions instance}.
proc next_stages {net inversions} {
  set stages {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend stages [list port [plain [$bterm getName]] $inversions NULL]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend stages [list flop [plain [$inst getName]] $inversions $inst]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set step [regexp {^(INV|CKINV)} $master]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stages {*}[next_stages [$output getNet] [expr {$inversions + $step}]]
        }
      }
    }
  }
  return $stages
}

set failures 0
set summary [open $::env(OUT) w]
puts $summary "# chain length inversions clock"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $listed $chain]} {
    puts "FAIL  chain $chain is not in $::env(CHAINS)"
    incr failures
    continue
  }
  set expected [lsort -integer -index 0 [dict get $listed $chain]]
  set clocks [lsort -unique [lmap entry $expected {lindex $entry 1}]]
  if {[llength $clocks] != 1} {
    puts "FAIL  chain $chain mixes the clocks $clocks"
    incr failures
  }

  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    stop "the netlist has no port scan_in\[$chain\]"
  }
  set net [$port getNet]
  set inversions 0
  set traced {}
  while {1} {
    set stages [next_stages $net $inversions]
    if {[llength $stages] != 1} {
      puts "FAIL  chain $chain forks or ends after [llength $traced] flops: [llength $stages] scan loads follow"
      incr failures
      break
    }
    lassign [lindex $stages 0] kind name inversions inst
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$chain\]"} {
        puts "FAIL  chain $chain ends at $name"
        incr failures
      }
      break
    }
    lappend traced $name
    incr inversions
    if {[llength $traced] > 100000} {
      stop "chain $chain runs in a loop"
    }
    set net [[$inst findITerm QN] getNet]
  }

  set listed_names [lmap entry $expected {lindex $entry 2}]
  if {$traced ne $listed_names} {
    set first 0
    while {[lindex $traced $first] eq [lindex $listed_names $first]} {
      incr first
    }
    puts "FAIL  chain $chain differs from the list at position $first: netlist [lindex $traced $first], list [lindex $listed_names $first]"
    incr failures
    continue
  }
  puts [format "PASS  chain %2d  %4d flops  %4d inversions  %s" $chain [llength $traced] $inversions [lindex $clocks 0]]
  puts $summary "$chain [llength $traced] $inversions [lindex $clocks 0]"
}
close $summary

foreach chain [dict keys $listed] {
  if {$chain >= $chain_count} {
    puts "FAIL  chain $chain is listed, but the block has $chain_count scan ports"
    incr failures
  }
}
if {$failures} {
  exit 1
}
