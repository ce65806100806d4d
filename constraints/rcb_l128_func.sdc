# rcb-l128 functional mode at the slow corner (ps, fF)

# Core clock, 850 MHz, from the cluster spine at the southwest corner
create_clock -name clk -period 1176 [get_ports clk]

# Fabric clock, 400 MHz, asynchronous to clk
create_clock -name hclk -period 2500 [get_ports hclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Once the layout has a clock tree, the flow sets ::clock_tree_built to 1 and
# reads this file again, and the clocks must then stay propagated.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so their delays get 10%
# either way in place of the 5% above. The twelve are named one by one, and
# scripts/check_derates.tcl finds any file that is left at 5%.
set register_files [get_cells {
    u_bank0.u_tag.u_ram0 u_bank0.u_tag.u_ram1
    u_bank0.u_data_low.u_ram0 u_bank0.u_data_low.u_ram1
    u_bank0.u_data_high.u_ram0 u_bank0.u_data_high.u_ram1
    u_bank1.u_tag.u_ram0 u_bank1.u_tag.u_ram1
    u_bank1.u_data_low.u_ram0 u_bank1.u_data_low.u_ram1
    u_bank1.u_data_high.u_ram0 u_bank1.u_data_high.u_ram1
}]
set_timing_derate -early -cell_delay 0.90 $register_files
set_timing_derate -late -cell_delay 1.10 $register_files

# Scan enable
# Sign-off holds scan_en low in this mode. The flow leaves it free, so that
# the shift paths get hold repair too.
if {[info exists ::SIGNOFF_MODE]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Ingress, north edge
set ingress_inputs [get_ports ingress* -filter "direction == input"]
set_input_delay {*}$core -max 530 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 530 [get_ports ingress*_ready]
set_output_delay {*}$core -min 0 [get_ports ingress*_ready]

# L2 requests and credit return, east edge
set_input_delay {*}$core -max 590 [get_ports l2_credit]
set_input_delay {*}$core -min 0 [get_ports l2_credit]
set l2_outputs [get_ports {l2_req_* l2_link_reset}]
set_output_delay {*}$core -max 590 $l2_outputs
set_output_delay {*}$core -min 0 $l2_outputs

# AHB-Lite slave, west edge
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports, south edge, half the period outside
set_input_delay {*}$core -max 588 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
# Chains 0 to 14 shift on clk and chain 15 on hclk
for {set chain 0} {$chain < 16} {incr chain} {
    set clock [expr {$chain < 15 ? $core : $fabric}]
    set outside [expr {$chain < 15 ? 588 : 1250}]
    set_input_delay {*}$clock -max $outside [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$clock -max $outside [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# Core reset
# rst_n is asynchronous at the pin and enters a two-flop synchronizer, so it
# gets a bound of one core period in place of a budget.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1176
# Its hold against clk means nothing for the same reason.
set_false_path -hold -from [get_ports rst_n]

# Clock crossings
# Every path from clk to hclk ends at a two-flop synchronizer or is the counter
# holding register, which the fabric reads only after the acknowledge has
# passed its synchronizer. One core period is well inside that latency.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 1176
# Every path from hclk to clk ends at a two-flop synchronizer or is the
# counter select, which is held while the request passes its synchronizer.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 1176
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
