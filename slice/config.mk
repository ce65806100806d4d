# Layout settings of the trial slice rcb_slice: the block rcb from its
# hand-off views alone, with the registers of its neighbours

SLICE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
RCB_ROOT := $(abspath $(SLICE_ROOT)/..)
HANDOFF ?= $(RCB_ROOT)/build/handoff
RCB_TOP ?= rcb

# Design
export DESIGN_NAME = rcb_slice
export DESIGN_NICKNAME = rcb_slice
export PLATFORM = asap7

export SYNTH_NETLIST_FILES ?= $(RCB_ROOT)/build/slice/rcb_slice.v
export SDC_FILE ?= $(SLICE_ROOT)/constraints/rcb_slice_func.sdc

# Libraries: the neighbours' registers are LVT, as in the block
export ASAP7_USE_VT = LVT
export CORNER = WC

# The block, through its views alone
export ADDITIONAL_LEFS = $(HANDOFF)/$(RCB_TOP).lef
export ADDITIONAL_LIBS = $(HANDOFF)/$(RCB_TOP)_SS.lib
export ADDITIONAL_GDS = $(HANDOFF)/$(RCB_TOP).gds
# The register files inside the block have no layout of their own
export GDS_ALLOW_EMPTY = fake.*

# Floorplan: the block at (12.096, 10.8) with 8.856 um of rows to its west,
# 7.56 um to its south, 11.043 um to its east and 14.85 um to its north,
# each outside the 2.16 um keep-out (slice/floorplan.tcl)
export BLOCK_ORIGIN = 12.096 10.8
export DIE_AREA = 0 0 174.204 127.44
export CORE_AREA = 1.08 1.08 173.124 126.36
export PRE_FLOORPLAN_TCL = $(SLICE_ROOT)/keep.tcl
export FOOTPRINT_TCL = $(SLICE_ROOT)/pins.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_ROOT)/floorplan.tcl
# Rows stop at the keep-out
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(SLICE_ROOT)/pdn.tcl
export POST_PDN_TCL = $(SLICE_ROOT)/post_pdn.tcl

# Signals on M2 to M7
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.5

# Clock tree: the tree builder takes the block's latency from the
# clock tree paths of its model
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Boundary figures are taken before any hold repair of the slice, so no
# stage of the flow repairs timing; slice/hold_repair.tcl does it after
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_INCREMENTAL_REPAIR = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(SLICE_ROOT)/final.tcl

# Run
export NUM_CORES = 4
export SKIP_REPORT_METRICS = 1
