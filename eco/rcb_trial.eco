# Trial of a metal-only change on the routed base layout. The function is
# kept, so equivalence with the start netlist proves the rewiring.

# Inverter pair from cluster c08 in the D input of u_core_control.requests[3]
eco_net eco_requests3_inverted
eco_net eco_requests3_d
eco_connect spare_c08_inv1 A _21822_
eco_connect spare_c08_inv1 Y eco_requests3_inverted
eco_connect spare_c08_inv2 A eco_requests3_inverted
eco_connect spare_c08_inv2 Y eco_requests3_d
eco_connect {u_core_control.requests\[3\]$_SDFF_PP0_} D eco_requests3_d

# AND2 of cluster c06 with A lifted from its tie and B left high: a buffer in
# the D input of u_bank1.write_behind_word[0][8]
eco_net eco_write_behind_d
eco_connect spare_c06_and2 A _33639_
eco_connect spare_c06_and2 Y eco_write_behind_d
eco_connect {u_bank1.write_behind_word\[0\]\[8\]$_DFFE_PP_} D eco_write_behind_d

# Spare flop c13 cloning u_bank1.g_lane[3].u_add.s4_leading_zeros[4]
# (24 loads): same D and clock, and 12 of its 23 logic loads, those nearest
# the spare. The scan load (SI of the next flop in the chain) stays on the
# original, and the clone keeps SE and SI on its tie-low, off the chains.
eco_net eco_leading_zeros4_clone
eco_connect spare_c13_flop0 D _28904_
eco_connect spare_c13_flop0 CLK clknet_leaf_96_clk
eco_connect spare_c13_flop0 QN eco_leading_zeros4_clone
foreach load {_50295_ _50305_ _50313_ _50314_ _50321_ _50326_ _50329_ _50338_ _50344_ _55444_ _55449_ _55468_} {
  eco_connect $load A3 eco_leading_zeros4_clone
}
