# Bad constraints for the placement check: a port that the block lacks,
# and hclk left out, so the register slave is unclocked and its ports untimed
create_clock -name clk -period 1176 [get_ports clk]
set_input_delay -clock clk -max 530 [get_ports ingress4_valid]
set_input_delay -clock clk -max 530 [get_ports {ingress0_* ingress1_* ingress2_* ingress3_*} -filter "direction == input"]
set_output_delay -clock clk -max 590 [get_ports l2_*]
