# Metal revision A1 of rcb: the flush's EMPTY phase also waits for
# credits == L2_CREDITS (4). Four spares of cluster c11, which lies between
# the credit counter (x 79 um) and the flush state logic (x 48 um), all at
# y 44 to 46 um.
#
# The layout has no net for the EMPTY condition itself. _08998_ (OR5 _36334_)
# is its complement, phase_settled && both line buffers empty && drain_empty
# inverted, and all three of its loads take the end of EMPTY: the next
# flush_state bit 2 (_39982_), the phase counter's restart (_62238_) and,
# through the inverter _36335_, flush_state bits 0 and 1. The change ORs the
# compare's complement into it and moves those loads over.
#
# The credit flops give QN, so the compare is built from the inverted bits:
#   c0 | c1           = NAND2(credits_n[0], credits_n[1])
#   credits != 4      = OR2(credits_n[2], c0 | c1)
#   end of EMPTY      = NOR2(_08998_, credits != 4)
#   not end of EMPTY  = INV(end of EMPTY), onto the three loads
# All three bits are compared, so the count 5, which is never reached but
# which equivalence checks from any register values, keeps the flush going.

# Compare
eco_net a1_credits_low_set
eco_net a1_credits_not_home
eco_connect spare_c11_nand2 A _08126_
eco_connect spare_c11_nand2 B _08127_
eco_connect spare_c11_nand2 Y a1_credits_low_set
eco_connect spare_c11_or2 A _08128_
eco_connect spare_c11_or2 B a1_credits_low_set
eco_connect spare_c11_or2 Y a1_credits_not_home

# Into the EMPTY condition
eco_net a1_empty_done
eco_net a1_empty_waiting
eco_connect spare_c11_nor2 A _08998_
eco_connect spare_c11_nor2 B a1_credits_not_home
eco_connect spare_c11_nor2 Y a1_empty_done
eco_connect spare_c11_inv2 A a1_empty_done
eco_connect spare_c11_inv2 Y a1_empty_waiting
eco_connect _36335_ A a1_empty_waiting
eco_connect _39982_ B1 a1_empty_waiting
eco_connect _62238_ C a1_empty_waiting
