# Block outline, fixed at RTL freeze; written by flow/floorplan.tcl
#   make -f flow/flow.mk outline NETLIST=build/synth/rcb.v
# 8520 flops at scan area, cells 5727.6 um2, macros 1591.7 um2, utilization 54.14%
export DIE_AREA = 0 0 147.825 98.550
export CORE_AREA = 2.160 2.160 145.638 96.390
