# Layout settings of rcb-g1000, the 1.0 GHz grade: those of the base design
# (flow/config.mk), with the changes below. The grade's own netlist and
# constraints come from the main Makefile's grade targets.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
