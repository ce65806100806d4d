# rcb-l128 scan shift mode (ps, fF)

# Both clocks shift at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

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
# Every flop shifts and every clock gate is open in this mode.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Ports, half the period outside
set core_inputs [get_ports {ingress* l2_* scan_en} -filter "direction == input"]
set core_outputs [get_ports {ingress* l2_*} -filter "direction == output"]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$fabric -max 5000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$fabric -max 5000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Chains 0 to 14 shift on clk and chain 15 on hclk
for {set chain 0} {$chain < 16} {incr chain} {
    set clock [expr {$chain < 15 ? $core : $fabric}]
    set_input_delay {*}$clock -max 5000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$clock -max 5000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# Core reset
# rst_n is asynchronous at the pin and enters a two-flop synchronizer, so it
# gets a bound in place of a budget, the same as in the functional mode.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1176
# Its hold against clk means nothing for the same reason.
set_false_path -hold -from [get_ports rst_n]

# Clock crossings
# The crossings keep their functional bound of one core period. Every path
# from clk to hclk ends at a two-flop synchronizer or is the counter holding
# register, which the fabric reads only after its acknowledge is synchronized.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 1176
# Every path from hclk to clk ends at a two-flop synchronizer or is the
# counter select, which is held while the request passes its synchronizer.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 1176
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
