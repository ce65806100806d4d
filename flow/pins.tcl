# Pins by edge, following the data flow of the cluster

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Clock and core reset at the southwest corner, on M5 tracks
# (x = 0.012 + 0.048 n), so the cluster spine meets them at a fixed place.
place_pin -pin_name clk -layer M5 -location {1.068 0.096} -pin_size {0.024 0.192}
place_pin -pin_name rst_n -layer M5 -location {1.452 0.096} -pin_size {0.024 0.192}

# Ingress on the north edge, port 0 at the west end
set quarter [expr {$die_width / 4.0}]
for {set port 0} {$port < 4} {incr port} {
  set names [port_names ingress${port}_*]
  set low [format %.3f [expr {$port * $quarter + 0.5}]]
  set high [format %.3f [expr {($port + 1) * $quarter - 0.5}]]
  set_io_pin_constraint -region top:$low-$high -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
}

# L2 requests and credit return on the east edge
set_io_pin_constraint -region right:* -pin_names [port_names l2_*]

# Register slave and its clock on the west edge
set_io_pin_constraint -region left:* -pin_names [concat [port_names ahb_*] hclk]

# Scan on the south edge, between the two banks' register files
set middle [expr {$die_width / 2.0}]
set low [format %.3f [expr {$middle - 15.0}]]
set high [format %.3f [expr {$middle + 15.0}]]
set_io_pin_constraint -region bottom:$low-$high -pin_names [port_names scan_*]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 1.0
