# Layout settings of the derivative rcb-l128: those of rcb (flow/config.mk)
# with the changes below. Its top, netlist, outline and constraints come from
# the variant's block in flow/flow.mk.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Floorplan
# Each of rcb's six columns holds two files: lines 0-63 (u_ram0) on the
# south edge and lines 64-127 (u_ram1) on top of it
export MACRO_STACK = u_ram0 u_ram1
# A channel holds the S1 logic and the read select of both files in front of it
export MACRO_CHANNEL = 14.5
# Upper files on a row boundary: placed 33.6 um up, off the row grid, the
# pin edges of the upper data files broke the M5 end-of-line keep-out
export MACRO_STACK_ON_ROWS = 1

# Placement
# Input buffers more than 15 um from their pins move to them before repair
export PRE_RESIZE_TCL = $(RCB_FLOW)/port_buffers.tcl

# Spare cells
# The band beside the columns runs up to the top of the data columns, so
# that no cluster lands on an upper file
export SPARE_BAND_TOP = tallest
export SPARE_TOP_GRID = 8 4
export SPARE_BAND_ROWS_FRACTION = 0.125 0.375 0.625 0.875
# Against the back edge of a 14.5 um channel, a column leaves the rows at the
# pin edge 19.9 um from a spare flop, so it stands in the middle instead
export SPARE_BACK_EDGE_OFFSET = 7.0
export SPARE_CLUSTER_RANGE = 55 65
