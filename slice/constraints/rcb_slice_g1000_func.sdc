# Functional constraints of the trial slice rcb_slice for the 1.0 GHz grade rcb-g1000
#
# The clocks, uncertainty and derates are those of the block. The neighbours'
# registers are the slice's own, so the boundary paths are register to
# register; only the slice's pins (clocks, reset, scan) take budgets.

create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_case_analysis 0 [get_ports scan_en]

# Scan pins of the slice lead straight to the block's. Their budgets count
# from the clock at a neighbour's register, as the cluster's scan source and
# sink would see it. Counted from the clock at the slice's pin, the scan
# flops (reached about 150 ps later) missed hold by 120 ps at FF.
for {set chain 0} {$chain < 16} {incr chain} {
    set clock [expr {$chain < 15 ? "clk" : "hclk"}]
    set reference [get_pins [expr {$chain < 15 ? "u_l2_l2_credit/CLK" : "u_fabric_ahb_hsel/CLK"}]]
    set outside [expr {$chain < 15 ? 500 : 1250}]
    set_input_delay -clock $clock -reference_pin $reference -max $outside [get_ports "scan_in\[$chain\]"]
    set_input_delay -clock $clock -reference_pin $reference -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay -clock $clock -reference_pin $reference -max $outside [get_ports "scan_out\[$chain\]"]
    set_output_delay -clock $clock -reference_pin $reference -min 0 [get_ports "scan_out\[$chain\]"]
}
set_load 10 [get_ports scan_out*]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {rst_n scan_en scan_in*}]

set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1000
set_false_path -hold -from [get_ports rst_n]

set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 1000
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 1000
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
