# Layout settings of the flat block rcb, by stage of the flow

RCB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RCB_FLOW := $(RCB_ROOT)/flow

# Design
# The top is RCB_TOP from flow/flow.mk, rcb unless the variant names another
export DESIGN_NAME = $(RCB_TOP)
export DESIGN_NICKNAME = rcb
export PLATFORM = asap7

export SYNTH_NETLIST_FILES ?= $(RCB_ROOT)/build/synth/rcb.v
export SDC_FILE ?= $(RCB_ROOT)/constraints/rcb_func.sdc

# The flow drops SDC_FILE before the tree is built; the repair after it reads this
export RCB_SDC = $(SDC_FILE)

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast

RCB_MACRO_NAMES = fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(RCB_MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(RCB_MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The register files have no layout of their own
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
RCB_OUTLINE ?= $(RCB_FLOW)/outline.mk
include $(RCB_OUTLINE)

export PRE_FLOORPLAN_TCL = $(RCB_FLOW)/pre_floorplan.tcl
export FOOTPRINT_TCL = $(RCB_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(RCB_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(RCB_FLOW)/macros.tcl
export TAPCELL_TCL = $(RCB_FLOW)/taps.tcl
export PDN_TCL = $(RCB_FLOW)/pdn.tcl

# Signals stay on M2 to M7; M8 and M9 carry only the grid
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(RCB_FLOW)/post_global_place.tcl

# Spare cells, added after the scan stitch (flow/spares.tcl)
# Each cluster holds one cell of each kind below. The inputs of AND-like
# gates are tied high, so that lifting one input leaves a buffer or an
# inverter of the other, and every other input is tied low.
export SPARE_PREFIX = spare_
export SPARE_CELLS = tielo:TIELOx1_ASAP7_75t_L tiehi:TIEHIx1_ASAP7_75t_L \
	inv1:INVx1_ASAP7_75t_R inv2:INVx2_ASAP7_75t_R buf2:BUFx2_ASAP7_75t_R buf4:BUFx4_ASAP7_75t_R \
	nand2:NAND2x1_ASAP7_75t_R nor2:NOR2x1_ASAP7_75t_R and2:AND2x2_ASAP7_75t_R or2:OR2x2_ASAP7_75t_R \
	xor2:XOR2x2_ASAP7_75t_R ao21:AO21x1_ASAP7_75t_R oa21:OA21x2_ASAP7_75t_R ao22:AO22x1_ASAP7_75t_R \
	flop0:SDFHx1_ASAP7_75t_R flop1:SDFHx1_ASAP7_75t_R
export SPARE_TIE_HIGH = nand2:A,B and2:A,B ao21:A1,A2 oa21:A1,A2 ao22:A1,A2
# Columns and rows of clusters above the register files; two rows beside them
export SPARE_TOP_GRID = 8 5
export SPARE_BAND_ROWS_FRACTION = 0.25 0.75
# Distance of a column from a pin edge, and from a back edge or the core edge (um)
export SPARE_PIN_EDGE_CLEARANCE = 7.0
export SPARE_BACK_EDGE_OFFSET = 3.5

# Clock tree
export PRE_CTS_TCL = $(RCB_FLOW)/cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RCB_FLOW)/post_cts.tcl

# Repair
# Hold in the block reads 4 to 6 ps better than in flat timing at the top,
# so 10 ps are kept in hand; 20 ps nearly tripled the hold buffers (6,621)
export HOLD_SLACK_MARGIN = 10
# The repair after global routing trades the slack of paths that meet for
# area, down to this margin. At 0 it took the adder from +58 to +11 ps in its
# own estimate, and sign-off read +24 ps after routing.
export SETUP_SLACK_MARGIN = 50

# Final report
export PRE_FINAL_REPORT_TCL = $(RCB_FLOW)/final.tcl

# Run
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1
