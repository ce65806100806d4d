# Scan stitching by location, after the first global placement
#
# Fifteen chains on clk and one on hclk, so that no chain crosses clock
# domains and no lockup latch is needed. The clk flops are cut into fifteen
# columns of equal count; each chain climbs the west half of its column and
# comes back down the east half, so it starts and ends near the scan pins
# on the south edge.

set block [ord::get_db_block]

# Driver of a net, or the port that drives it
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return [list none {}]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_domain {net} {
  global domain_of_net
  set start $net
  while {![info exists domain_of_net($net)]} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      set domain_of_net($net) $driver
    } elseif {$kind eq "cell"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set net [[$inst findITerm CLK] getNet]
        continue
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set net [[$inst findITerm A] getNet]
        continue
      }
      set domain_of_net($net) "unknown"
    } else {
      set domain_of_net($net) "unknown"
    }
  }
  set domain_of_net($start) $domain_of_net($net)
  return $domain_of_net($net)
}

# Net that a port's own buffer, if any, drives
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Flops by clock domain, with their places
set flops_of(clk) {}
set flops_of(hclk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  if {![info exists flops_of($domain)]} {
    error "scan flop [$inst getName] is clocked from $domain"
  }
  lassign [$inst getLocation] x y
  lappend flops_of($domain) [list $inst $x $y]
}

# Cut into columns of equal count, then order each column up and down
proc columns {flops count} {
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set chains {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    set column [lrange $flops $first $last]
    set half [expr {[llength $column] / 2}]
    set up [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $column $half end]]
    lappend chains [concat $up $down]
  }
  return $chains
}
set chains [concat [columns $flops_of(clk) 15] [columns $flops_of(hclk) 1]]
set clocks [concat [lrepeat 15 clk] hclk]

# A chain must not end on a synchronizer's first stage, whose output would
# then leave the block unsynchronized, so the last other flop moves to the end.
set chains [lmap chain $chains {
  set k [expr {[llength $chain] - 1}]
  while {$k > 0 && [string match *first_stage* [[lindex $chain $k 0] getName]]} {
    incr k -1
  }
  concat [lreplace $chain $k $k] [list [lindex $chain $k]]
}]

# Port buffers
# Each scan port gets a buffer of its own beside its pin, and dont_touch keeps
# it through the repairs once it is wired. Placement removes the buffers that synthesis put on
# the tied scan outputs, and a chain's last QN also feeds logic, so without
# these the port would sit on a functional net.
proc port_buffer {name port} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[[$block getCoreArea] yMin] + [$master getHeight]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitch: scan_in through its buffer, SI from the flop before, QN of the
# last one through a buffer to scan_out
set enable_net [port_net scan_en]
set port_buffers {}
set order [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $order "# chain position clock instance"
for {set i 0} {$i < 16} {incr i} {
  set port [$block findBTerm scan_in\[$i\]]
  set previous [port_net scan_in\[$i\]]
  if {$previous eq [$port getNet]} {
    set buffer [port_buffer scan_in_buffer_$i $port]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block scan_in_buffered_$i]
    [$buffer findITerm Y] connect $previous
    lappend port_buffers $buffer
  }

  set position 0
  foreach flop [lindex $chains $i] {
    set inst [lindex $flop 0]
    foreach pin {SE SI} {
      [$inst findITerm $pin] disconnect
    }
    [$inst findITerm SE] connect $enable_net
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $order "$i $position [lindex $clocks $i] [$inst getName]"
    incr position
  }

  # The output was tied low in the RTL. A buffer that port buffering put in
  # front of it now takes the last flop's QN, or else a new one drives the port.
  set port [$block findBTerm scan_out\[$i\]]
  set port_net [$port getNet]
  lassign [net_driver $port_net] kind driver
  if {$kind eq "cell" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect $previous
    lappend port_buffers [$driver getInst]
  } else {
    set old_net $port_net
    $port disconnect
    set port_net [odb::dbNet_create $block scan_out_buffered_$i]
    $port connect $port_net
    set buffer [port_buffer scan_out_buffer_$i $port]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    lappend port_buffers $buffer
  }
  if {[llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] <= 1} {
    foreach iterm [$old_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $old_net
  }
}
close $order
foreach buffer $port_buffers {
  $buffer setDoNotTouch 1
}
global_connect

# The tie that held SE and SI low during placement
set hold_net [$block findNet scan_hold]
if {$hold_net ne "NULL" && [llength [$hold_net getITerms]] == 1} {
  odb::dbInst_destroy [$block findInst scan_hold_tie]
  odb::dbNet_destroy $hold_net
}
puts "scan chains: [join [lmap chain $chains {llength $chain}] { }]"
