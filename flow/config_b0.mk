# Layout settings of stepping B0 of rcb: those of the base design
# (flow/config.mk), with the changes below. B0's netlist comes from the
# variant's block in flow/flow.mk.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(dir $(lastword $(MAKEFILE_LIST)))b0.mk
