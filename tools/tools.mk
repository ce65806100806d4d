# Synthesis, layout, simulation and equivalence tools, for the main Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

export FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
RCB_RTL ?= rtl/rcb_pkg.sv $(filter-out rtl/rcb_pkg.sv,$(sort $(wildcard rtl/*.sv)))

tools_comma := ,
tools_space := $(subst ,, )

# Synthesis
SYNTH_DIR = build/synth
SYNTH = $(GATESYN) tools/synth.tcl rcb $(SYNTH_DIR) $(RCB_RTL)

$(SYNTH_DIR)/rcb.v: tools/synth.tcl constraints/rcb_func.sdc $(RCB_RTL)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|FLOW-046' $(SYNTH_DIR)/synth.log

.PHONY: synth synth-g1000
synth: $(SYNTH_DIR)/rcb.v

# The 1.0 GHz grade: the same script and RTL under the grade's constraints
SYNTH_G1000_DIR = build/synth_g1000
SYNTH_G1000_SDC = constraints/rcb_g1000_func.sdc

$(SYNTH_G1000_DIR)/rcb.v: tools/synth.tcl $(SYNTH_G1000_SDC) $(RCB_RTL)
	mkdir -p $(SYNTH_G1000_DIR)
	RCB_SYNTH_SDC=$(SYNTH_G1000_SDC) $(GATESYN) tools/synth.tcl rcb $(SYNTH_G1000_DIR) $(RCB_RTL) \
	  > $(SYNTH_G1000_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_G1000_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|FLOW-046' $(SYNTH_G1000_DIR)/synth.log

synth-g1000: $(SYNTH_G1000_DIR)/rcb.v

# Metal revision A1: the same script on the patched copy in build/a1 (the
# main Makefile's a1-copy), for each design's clock. These netlists are what
# the A1 sign-offs prove the hand-wired change against.
A1_RTL = $(patsubst rtl/%,build/a1/rtl/%,$(RCB_RTL))
SYNTH_A1_DIR = build/synth_a1
SYNTH_G1000_A1_DIR = build/synth_g1000_a1

$(SYNTH_A1_DIR)/rcb.v: tools/synth.tcl constraints/rcb_func.sdc $(A1_RTL)
	mkdir -p $(SYNTH_A1_DIR)
	$(GATESYN) tools/synth.tcl rcb $(SYNTH_A1_DIR) $(A1_RTL) > $(SYNTH_A1_DIR)/synth.log 2>&1 || \
	  { tail -20 $(SYNTH_A1_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|FLOW-046' $(SYNTH_A1_DIR)/synth.log

$(SYNTH_G1000_A1_DIR)/rcb.v: tools/synth.tcl $(SYNTH_G1000_SDC) $(A1_RTL)
	mkdir -p $(SYNTH_G1000_A1_DIR)
	RCB_SYNTH_SDC=$(SYNTH_G1000_SDC) $(GATESYN) tools/synth.tcl rcb $(SYNTH_G1000_A1_DIR) $(A1_RTL) \
	  > $(SYNTH_G1000_A1_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_G1000_A1_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|FLOW-046' $(SYNTH_G1000_A1_DIR)/synth.log

.PHONY: synth-a1 synth-g1000-a1
synth-a1: a1-copy
	$(MAKE) --no-print-directory $(SYNTH_A1_DIR)/rcb.v

synth-g1000-a1: a1-copy
	$(MAKE) --no-print-directory $(SYNTH_G1000_A1_DIR)/rcb.v

# The derivative rcb-l128: the same script on its patched copy in build/l128
# (the main Makefile's l128-copy), with its own top and constraints
L128_RTL = $(patsubst rtl/%,build/l128/rtl/%,$(RCB_RTL))
SYNTH_L128_DIR = build/synth_l128
SYNTH_L128_SDC = constraints/rcb_l128_func.sdc

$(SYNTH_L128_DIR)/rcb_l128.v: tools/synth.tcl $(SYNTH_L128_SDC) $(L128_RTL)
	mkdir -p $(SYNTH_L128_DIR)
	RCB_SYNTH_SDC=$(SYNTH_L128_SDC) $(GATESYN) tools/synth.tcl rcb_l128 $(SYNTH_L128_DIR) $(L128_RTL) \
	  > $(SYNTH_L128_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_L128_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|FLOW-046' $(SYNTH_L128_DIR)/synth.log

.PHONY: synth-l128
synth-l128: l128-copy
	$(MAKE) --no-print-directory $(SYNTH_L128_DIR)/rcb_l128.v

# Place and route
# The stock flow runs on laypnr as its OPENROAD_EXE
PNR_EXE ?= $(shell command -v $(LAYPNR))

# laypnr's own check of a routed database's wiring (opens, dead ends, rings),
# which returns the fault count; slice/slice.mk runs it in its pins check
ROUTER_WIRING_CHECK ?= check_wiring

# laypnr's repair_timing otherwise pads the ends nearest the hold margin even
# where they meet it; the slice's hold repair takes these options
HOLD_REPAIR_OPTIONS ?= -hold_missed_only

# laypnr's timer takes inputs of a gate that carry one signal as switching
# together (set_joint_inputs 1, its default), which shortens early arcs of
# stacked cells such as OA331x1 and AO332x1 by up to 10 ps at SS. OpenSTA, the
# sign-off's timer, times them one by one, so the models are written so
# (flow/timing_model.tcl).
MODEL_TIMER_SETTING ?= set_joint_inputs 0
# laypnr's own default, for the slice check's case of a model written so
MODEL_TIMER_DEFAULT ?= set_joint_inputs 1

# Metal-only change (flow/eco.tcl): laypnr's detailed_route mends antennas
# with metal bridges alone under -bridge_antennas, where it would otherwise add
# repeaters, and its finish_route mends the markers left and returns their count
ECO_ROUTE_OPTIONS ?= -bridge_antennas
ECO_ROUTE_MARKER_COUNT ?= finish_route

# Simulation
SIM = $(POPPY) sim
VERILATE = $(POPPY) verilate

# Equivalence of a netlist against the RTL
# eqcheck refuses paths through a link, and build is one
EQ_NETLIST ?= $(SYNTH_DIR)/rcb.v
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_BUDGET ?= 3600
EQ_DIR = $(realpath build)/synth/eq
EQ_REF_LIBS = $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(ASAP7_LIB_DIR)/fakeregfile_128x64.lib $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib
EQ_LIBS = $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*)) \
	$(ASAP7_LIB_DIR)/fakeregfile_128x64.lib $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib
EQ = cd $(EQ_DIR) && $(EQCHECK) --config job.yaml

.PHONY: equiv
equiv:
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top rcb $(addprefix --lib ,$(EQ_REF_LIBS)) --remove-port scan_out \
		--findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RCB_RTL) \
		> $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	tclsh tools/eqcheck/drop_output.tcl $(EQ_NETLIST) rcb scan_out > $(EQ_DIR)/in/net.v
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	sed -e 's|@LIBERTY@|$(subst $(tools_space),$(tools_comma) ,$(strip $(EQ_LIBS)))|' \
		-e 's|@BUDGET@|$(EQ_BUDGET)|' tools/eqcheck/rcb.yaml.in > $(EQ_DIR)/job.yaml
	$(EQ)

# Stepping B0 of both designs: the same script on its patched copy in build/b0
# (the main Makefile's b0-copy: A1's patches, then steppings/b0), under each
# design's constraints
B0_RTL = $(patsubst rtl/%,build/b0/rtl/%,$(RCB_RTL))
SYNTH_B0_DIR = build/synth_b0
SYNTH_G1000_B0_DIR = build/synth_g1000_b0

$(SYNTH_B0_DIR)/rcb.v: tools/synth.tcl constraints/rcb_func.sdc $(B0_RTL)
	mkdir -p $(SYNTH_B0_DIR)
	$(GATESYN) tools/synth.tcl rcb $(SYNTH_B0_DIR) $(B0_RTL) > $(SYNTH_B0_DIR)/synth.log 2>&1 || \
	  { tail -20 $(SYNTH_B0_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|FLOW-046' $(SYNTH_B0_DIR)/synth.log

$(SYNTH_G1000_B0_DIR)/rcb.v: tools/synth.tcl $(SYNTH_G1000_SDC) $(B0_RTL)
	mkdir -p $(SYNTH_G1000_B0_DIR)
	RCB_SYNTH_SDC=$(SYNTH_G1000_SDC) $(GATESYN) tools/synth.tcl rcb $(SYNTH_G1000_B0_DIR) $(B0_RTL) \
	  > $(SYNTH_G1000_B0_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_G1000_B0_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|FLOW-046' $(SYNTH_G1000_B0_DIR)/synth.log

.PHONY: synth-b0 synth-g1000-b0
synth-b0: b0-copy
	$(MAKE) --no-print-directory $(SYNTH_B0_DIR)/rcb.v

synth-g1000-b0: b0-copy
	$(MAKE) --no-print-directory $(SYNTH_G1000_B0_DIR)/rcb.v
