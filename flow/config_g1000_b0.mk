# Layout settings of stepping B0 of rcb-g1000: those of the grade
# (flow/config_g1000.mk), with the changes below. B0's netlist comes from the
# variant's block in flow/flow.mk.

include $(dir $(lastword $(MAKEFILE_LIST)))config_g1000.mk
include $(dir $(lastword $(MAKEFILE_LIST)))b0.mk
