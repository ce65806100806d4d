# Block outline, fixed at RTL freeze; written by flow/floorplan.tcl
#   make -f flow/flow.mk outline NETLIST=build/synth_l128/rcb_l128.v
# 8524 flops at scan area, cells 5800.2 um2, macros 3183.5 um2, utilization 54.12%
# die 163.215 x 108.810 um, 17759.4 um2; core 158.868 x 104.490 um, 16600.1 um2
export DIE_AREA = 0 0 163.215 108.810
export CORE_AREA = 2.160 2.160 161.028 106.650
