# Trial of a metal-only change on the routed layout of rcb-g1000. The
# function is kept, so equivalence with the start netlist proves the rewiring.

# Inverter pair from cluster c08 in the net from _49556_ to _49557_/C2
eco_net eco_pair_inverted
eco_net eco_pair_out
eco_connect spare_c08_inv1 A _22157_
eco_connect spare_c08_inv1 Y eco_pair_inverted
eco_connect spare_c08_inv2 A eco_pair_inverted
eco_connect spare_c08_inv2 Y eco_pair_out
eco_connect _49557_ C2 eco_pair_out

# AND2 of cluster c09 with A lifted from its tie and B left high: a buffer in
# the net from _63790_ to _63791_/A
eco_net eco_and_out
eco_connect spare_c09_and2 A _36299_
eco_connect spare_c09_and2 Y eco_and_out
eco_connect _63791_ A eco_and_out

# Spare flop c22 cloning u_bank1.g_lane[1].u_add.s4_leading_zeros[0]
# (34 loads): same D and clock, and the 16 of its 33 logic pins nearest the
# spare. The scan load (SI of the next flop in the chain) stays on the
# original, and the clone keeps SE and SI on its tie-low, off the chains.
eco_net eco_leading_zeros0_clone
eco_connect spare_c22_flop0 D _29545_
eco_connect spare_c22_flop0 CLK clknet_leaf_76_clk
eco_connect spare_c22_flop0 QN eco_leading_zeros0_clone
foreach load {
  _56020_/A1 _55924_/A2 _55924_/A3 _55919_/B2 _55931_/A1 _55931_/B1 _56103_/B3 _56009_/B1
  _56011_/B1 _55961_/B2 _56095_/A2 _56095_/A3 _55994_/A2 _56090_/A2 _56090_/A3 _56081_/A1
} {
  lassign [split $load /] inst pin
  eco_connect $inst $pin eco_leading_zeros0_clone
}
