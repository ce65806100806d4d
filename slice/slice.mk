# Trial slice rcb_slice: make -f slice/slice.mk
#
# The block enters only through the views of `make handoff` in build/handoff.
# RCB_TOP names the block's top and its views (rcb_l128 for the derivative),
# and SLICE_CONFIG the slice's layout settings for that block.

SLICE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
RCB_ROOT := $(abspath $(SLICE_ROOT)/..)
.DEFAULT_GOAL := slice
-include $(RCB_ROOT)/tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
HANDOFF ?= $(RCB_ROOT)/build/handoff
RCB_TOP ?= rcb
SLICE_CONFIG ?= $(SLICE_ROOT)/config.mk
SLICE_BUILD ?= $(RCB_ROOT)/build/slice
# Constraints of each mode: $(SLICE_CONSTRAINTS)_func.sdc and _shift.sdc
SLICE_CONSTRAINTS ?= $(SLICE_ROOT)/constraints/rcb_slice
NETLIST = $(SLICE_BUILD)/rcb_slice.v
SDC = $(SLICE_CONSTRAINTS)_func.sdc
WORK = $(SLICE_BUILD)/flow
RESULTS = $(WORK)/results/asap7/rcb_slice/base
export HANDOFF RCB_TOP

VIEW = $(HANDOFF)/$(RCB_TOP)
HANDOFF_VIEWS = $(addprefix $(VIEW),.lef .gds .v .spef _pins.txt _SS.lib _TT.lib _FF.lib)

DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(SLICE_CONFIG) \
	WORK_HOME=$(WORK) \
	SYNTH_NETLIST_FILES=$(NETLIST) SDC_FILE=$(SDC) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=4 \
	DONT_USE_CELLS='$(DONT_USE)' \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

WRITE_DEF = $(PNR_EXE) -exit -no_init $(RCB_ROOT)/flow/write_def.tcl
PICTURE = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) \
	openroad -exit -no_init -threads 4 $(SLICE_ROOT)/picture.tcl

.PHONY: slice netlist floorplan place cts route finish
slice:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) finish checks check-cases
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-caps-check flat-caps-check-case
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) timing-check timing-check-cases
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) hold-repair pictures
	@echo "SLICE TRIAL PASS"

netlist: $(NETLIST)
floorplan: $(RESULTS)/2_floorplan.def
place: $(RESULTS)/3_place.def
cts: $(RESULTS)/4_cts.def
route: $(RESULTS)/5_route.def
finish: $(RESULTS)/6_final.def

$(HANDOFF_VIEWS):
	@echo "slice: $@ is missing; run make handoff first"; exit 1

$(NETLIST): $(SLICE_ROOT)/make_netlist.py $(VIEW).lef $(VIEW)_pins.txt
	mkdir -p $(SLICE_BUILD)
	python3 $< --lef $(VIEW).lef --pins $(VIEW)_pins.txt --output $@

$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(RESULTS)
	cp $< $@

$(RESULTS)/1_2_yosys.sdc: $(SDC)
	mkdir -p $(RESULTS)
	cp $< $@

FLOORPLAN_INPUTS = $(SLICE_CONFIG) $(addprefix $(SLICE_ROOT)/,config.mk keep.tcl pins.tcl floorplan.tcl pdn.tcl post_pdn.tcl) \
	$(HANDOFF_VIEWS)

$(RESULTS)/2_floorplan.def: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(FLOORPLAN_INPUTS)
	$(ORFS) do-1_synth do-floorplan
	DESIGN=$(RESULTS)/2_floorplan.odb DEF=$@ $(WRITE_DEF)

$(RESULTS)/3_place.def: $(RESULTS)/2_floorplan.def
	$(ORFS) do-place
	DESIGN=$(RESULTS)/3_place.odb DEF=$@ VERILOG=$(RESULTS)/3_place.v $(WRITE_DEF)

$(RESULTS)/4_cts.def: $(RESULTS)/3_place.def
	$(ORFS) do-cts
	DESIGN=$(RESULTS)/4_cts.odb DEF=$@ $(WRITE_DEF)

$(RESULTS)/5_route.def: $(RESULTS)/4_cts.def
	$(ORFS) do-route
	DESIGN=$(RESULTS)/5_route.odb DEF=$@ $(WRITE_DEF)

$(RESULTS)/6_final.def: $(RESULTS)/5_route.def $(SLICE_ROOT)/final.tcl
	$(ORFS) do-finish gds
	DESIGN=$(RESULTS)/6_final.odb DEF=$@ $(WRITE_DEF)

$(RESULTS)/%.png: $(RESULTS)/%.def
	DEF=$< PNG=$@ $(PICTURE)

# Pictures: the whole slice about 900 pixels wide, and the pins of ingress
# port 0 with the first rows of their registers
NORTH_AREA ?= 33 107.5 42 113.5

.PHONY: pictures
pictures: $(SLICE_BUILD)/rcb_slice.png $(SLICE_BUILD)/rcb_slice_north.png

$(SLICE_BUILD)/rcb_slice.png: $(RESULTS)/6_final.def $(SLICE_ROOT)/picture.tcl
	DEF=$< PNG=$@ RESOLUTION=0.206 $(PICTURE)

$(SLICE_BUILD)/rcb_slice_north.png: $(RESULTS)/6_final.def $(SLICE_ROOT)/picture.tcl
	DEF=$< PNG=$@ RESOLUTION=0.01 AREA="$(NORTH_AREA)" SIGNALS_ONLY=1 $(PICTURE)

# Physical checks of the routed slice
#
# The block's pins and abstract are held to the hand-off views in REFERENCE
# (build/handoff, build/handoff_g1000 for the 1.0 GHz grade, build/handoff_l128
# for the derivative) even where HANDOFF names other views, so that a slice
# built from other views fails. The router's own check of the wiring is named
# in tools/ as ROUTER_WIRING_CHECK, and the pins check fails without it.
REFERENCE ?= $(RCB_ROOT)/build/handoff
CHECKS = $(SLICE_BUILD)/checks
LOGS = $(WORK)/logs/asap7/rcb_slice/base
REPORTS = $(WORK)/reports/asap7/rcb_slice/base
FACTS_SESSION = $(PNR_EXE) -exit -no_init -threads 4 $(SLICE_ROOT)/layout_facts.tcl
CHECK_SLICE = python3 $(SLICE_ROOT)/check_slice.py
PINS_CHECK = $(CHECK_SLICE) pins --lef $(REFERENCE)/$(RCB_TOP).lef --pins $(REFERENCE)/$(RCB_TOP)_pins.txt
ROUTE_FIGURES = $(CHECK_SLICE) route --pins $(REFERENCE)/$(RCB_TOP)_pins.txt
export ROUTER_WIRING_CHECK

.PHONY: checks pins-check straps-check route-figures check-cases FORCE

# Facts of the final database, read afresh on every call
$(CHECKS)/facts.txt: $(RESULTS)/6_final.def FORCE
	mkdir -p $(CHECKS)
	DESIGN=$(RESULTS)/6_final.odb FACTS=$@ DRC_REPORT=$(CHECKS)/final_drc.rpt \
	  $(FACTS_SESSION) > $(CHECKS)/facts.log 2>&1 || { tail -20 $(CHECKS)/facts.log; exit 1; }

PINS = $(PINS_CHECK) --facts $(CHECKS)/facts.txt --logs $(LOGS)
ROUTE = $(ROUTE_FIGURES) --facts $(CHECKS)/facts.txt --logs $(LOGS) --reports $(REPORTS)
STRAPS = $(CHECK_SLICE) straps --facts $(CHECKS)/facts.txt
POWER_GRID_LINES = grep -E 'PSM-[0-9]+|Error' $(CHECKS)/facts.log || true

pins-check: $(CHECKS)/facts.txt
	$(PINS)

route-figures: $(CHECKS)/facts.txt
	$(ROUTE)

straps-check: $(CHECKS)/facts.txt
	@$(POWER_GRID_LINES)
	$(STRAPS)

checks: $(CHECKS)/facts.txt
	@status=0; \
	$(PINS) || status=1; \
	$(ROUTE) || status=1; \
	$(POWER_GRID_LINES); \
	$(STRAPS) || status=1; \
	exit $$status

# Bad inputs, each of which must fail at its item. The two LEF cases build a
# slice of their own from the hand-off views with that LEF.
CASES ?= $(RCB_ROOT)/build/slice_cases
MAKE_CASE = python3 $(RCB_ROOT)/tests/cases/slice/make_cases.py
SLICE_MAKE = $(MAKE) --no-print-directory -f $(SLICE_ROOT)/slice.mk
case_run = $(CASES)/$(1)/flow/$(2)/asap7/rcb_slice/base
case_facts = $(call case_run,$(1),results)/facts.txt

# $(call case_lef,case): the hand-off views with the case's LEF, in
# $(CASES)/case/handoff. The case script reads and writes the LEF as rcb.lef,
# so another block's LEF goes in and comes out under that name.
ifeq ($(RCB_TOP),rcb)
case_lef = $(MAKE_CASE) $(1) $(REFERENCE) $(CASES)/$(1)
else
define case_lef
rm -rf $(CASES)/$(1)/reference
mkdir -p $(CASES)/$(1)/reference
ln -s $(REFERENCE)/* $(CASES)/$(1)/reference
ln -s $(REFERENCE)/$(RCB_TOP).lef $(CASES)/$(1)/reference/rcb.lef
$(MAKE_CASE) $(1) $(CASES)/$(1)/reference $(CASES)/$(1)
mv -f $(CASES)/$(1)/handoff/rcb.lef $(CASES)/$(1)/handoff/$(RCB_TOP).lef
endef
endif

# $(call case_slice,case): a slice built from the hand-off views with the case's LEF
define case_slice
	$(call case_lef,$(1))
	$(SLICE_MAKE) finish HANDOFF=$(CASES)/$(1)/handoff SLICE_BUILD=$(CASES)/$(1) \
	  > $(CASES)/$(1)/flow.log 2>&1 || { tail -20 $(CASES)/$(1)/flow.log; exit 1; }
	DESIGN=$(call case_run,$(1),results)/6_final.odb FACTS=$(call case_facts,$(1)) \
	  DRC_REPORT=$(CASES)/$(1)/final_drc.rpt $(FACTS_SESSION) > $(CASES)/$(1)/facts.log 2>&1
endef

# $(call expect_failure,case,check,item,command)
define expect_failure
	@log=$(CASES)/$(1)/check_$(2).log; \
	if $(4) > $$log 2>&1; then \
	  echo "FAIL  $(1) was accepted by the $(2) check"; exit 1; \
	elif grep -q '^FAIL  $(3)  ' $$log; then \
	  echo "PASS  $(1) rejected by the $(2) check:"; grep '^FAIL  ' $$log | sed 's/^/      /'; \
	else \
	  echo "FAIL  $(1) was rejected elsewhere: $$(grep -m1 -E '^FAIL|Error' $$log)"; exit 1; \
	fi
endef

MOVED_PINS = $(PINS_CHECK) --facts $(call case_facts,lef_pin_moved) --logs $(call case_run,lef_pin_moved,logs)
SHIFTED_STRAPS = $(CHECK_SLICE) straps --facts $(CASES)/strap_shifted/facts.txt
RELEASE_STRAPS = $(CHECK_SLICE) straps --facts $(call case_facts,lef_release_1_0)
RELEASE_ROUTE = $(ROUTE_FIGURES) --facts $(call case_facts,lef_release_1_0) \
	--logs $(call case_run,lef_release_1_0,logs) --reports $(call case_run,lef_release_1_0,reports)

check-cases: $(RESULTS)/6_final.def
	$(call case_slice,lef_pin_moved)
	$(call expect_failure,lef_pin_moved,pins,lef read,$(MOVED_PINS))
	mkdir -p $(CASES)/strap_shifted
	DESIGN=$(RESULTS)/6_final.odb OUT=$(CASES)/strap_shifted/6_final.odb \
	  $(PNR_EXE) -exit -no_init -threads 4 $(RCB_ROOT)/tests/cases/slice/shift_strap.tcl
	DESIGN=$(CASES)/strap_shifted/6_final.odb FACTS=$(CASES)/strap_shifted/facts.txt \
	  $(FACTS_SESSION) > $(CASES)/strap_shifted/facts.log 2>&1
	$(call expect_failure,strap_shifted,straps,strap landing,$(SHIFTED_STRAPS))
	$(call case_slice,lef_release_1_0)
	$(call expect_failure,lef_release_1_0,straps,strap blockage,$(RELEASE_STRAPS))
	$(call expect_failure,lef_release_1_0,route,final DRC,$(RELEASE_ROUTE))

FORCE:

# Boundary timing
# One session a way, mode and corner: the block as its model (model) or as
# its netlist with its own parasitics (flat). The flat session runs in sta,
# which keeps the block instance, so that its SPEF goes in with -path on it.
# OpenROAD links the slice flat, where read_spef -path finds no instance.
TIMING = $(SLICE_BUILD)/timing
MODES = func shift
CORNERS = SS TT FF
TIMING_JOBS ?= 3
STA_model = openroad -no_splash -exit -threads 4
STA_flat = sta -no_splash -exit -threads 4
PYTHON_EXE ?= python3
TIMING_SCRIPT = $(SLICE_ROOT)/timing.tcl
TIMING_SCRIPTS = $(TIMING_SCRIPT) $(SLICE_ROOT)/read_slice.tcl
SLICE_SDC = $(SLICE_CONSTRAINTS)_func.sdc $(SLICE_CONSTRAINTS)_shift.sdc
MODELS = $(foreach corner,$(CORNERS),$(VIEW)_$(corner).lib)
mode_of = $(firstword $(subst _, ,$(1)))
corner_of = $(lastword $(subst _, ,$(1)))
figures_in = $(foreach way,model flat,$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(1)/$(way)_$(mode)_$(corner).txt)))

# The block's parasitics as the flat session reads them, each coupling
# capacitance grounded at its own net's node: read under the block instance,
# the timer drops those that touch a node named after a block pin
BLOCK_SPEF = $(SLICE_BUILD)/block_grounded.spef

$(BLOCK_SPEF): $(VIEW).spef $(SLICE_ROOT)/ground_couplings.py
	mkdir -p $(SLICE_BUILD)
	$(PYTHON_EXE) $(SLICE_ROOT)/ground_couplings.py --spef $< --output $@

# The flat session must keep every capacitance of both SPEFs at the block's
# pins: the wire capacitance that it gives each net at a block pin equals the
# slice's D_NET total plus the block's. Its bad input is the block's SPEF as
# handed off, which the timer reads under the instance without the couplings
# at the pins' nodes.
FLAT_CAPS = $(STA_flat) $(SLICE_ROOT)/flat_caps.tcl
CHECK_FLAT_CAPS = $(PYTHON_EXE) $(SLICE_ROOT)/check_flat_caps.py --slice-spef $(RESULTS)/6_final.spef \
	--block-spef $(VIEW).spef
flat_caps_session = WAY=flat MODE=func CORNER=SS PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF=$(HANDOFF) \
	NETLIST=$(RESULTS)/6_final.v SPEF=$(RESULTS)/6_final.spef SDC=$(SDC)

$(TIMING)/flat_caps.txt: $(RESULTS)/6_final.def $(BLOCK_SPEF) $(SLICE_ROOT)/flat_caps.tcl $(SLICE_ROOT)/read_slice.tcl
	mkdir -p $(TIMING)
	$(flat_caps_session) BLOCK_SPEF=$(BLOCK_SPEF) OUTPUT=$@ $(FLAT_CAPS) > $(TIMING)/flat_caps.log 2>&1 || \
	  { tail -5 $(TIMING)/flat_caps.log; exit 1; }

$(TIMING)/cases/flat_caps/flat_caps.txt: $(RESULTS)/6_final.def $(VIEW).spef $(SLICE_ROOT)/flat_caps.tcl $(SLICE_ROOT)/read_slice.tcl
	mkdir -p $(dir $@)
	$(flat_caps_session) BLOCK_SPEF=$(VIEW).spef OUTPUT=$@ $(FLAT_CAPS) > $(dir $@)flat_caps.log 2>&1 || \
	  { tail -5 $(dir $@)flat_caps.log; exit 1; }

.PHONY: flat-caps-check flat-caps-check-case
flat-caps-check: $(TIMING)/flat_caps.txt
	$(CHECK_FLAT_CAPS) --caps $<

flat-caps-check-case: $(TIMING)/cases/flat_caps/flat_caps.txt
	@if $(CHECK_FLAT_CAPS) --caps $< > $(dir $<)check.log; then \
	  echo "FAIL  the flat session with the block's SPEF as handed off was accepted"; exit 1; \
	elif grep -q '^FAIL  capacitance ' $(dir $<)check.log; then \
	  echo "PASS  the block's SPEF as handed off rejected: $$(tail -1 $(dir $<)check.log)"; \
	else \
	  echo "FAIL  the block's SPEF as handed off was rejected elsewhere:"; grep -m3 '^FAIL' $(dir $<)check.log; exit 1; fi

# $(1) way, $(2) netlist, $(3) parasitics, $(4) more of the environment
define timing_session
	@mkdir -p $(dir $@)
	@$(4) WAY=$(1) MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) PLATFORM_DIR=$(PLATFORM_DIR) \
	  HANDOFF=$(HANDOFF) NETLIST=$(2) SPEF=$(3) BLOCK_SPEF=$(BLOCK_SPEF) SDC=$(SLICE_CONSTRAINTS)_$(call mode_of,$*).sdc \
	  OUTPUT=$@ REPORT=$(@:.txt=.rpt) $(STA_$(1)) $(TIMING_SCRIPT) > $(@:.txt=.log) 2>&1 || \
	  { echo "FAIL  $(notdir $@) ended without a result:"; tail -5 $(@:.txt=.log); exit 1; }
	@echo "timing: $@"
endef

# $(1) folder of the figures, $(2) netlist, $(3) parasitics of the slice
define timing_rules
$(1)/model_%.txt: $(2) $(3) $(TIMING_SCRIPTS) $(SLICE_SDC) $(VIEW).lef $(VIEW)_pins.txt $(MODELS)
	$$(call timing_session,model,$(2),$(3))

$(1)/flat_%.txt: $(2) $(3) $(TIMING_SCRIPTS) $(SLICE_SDC) $(VIEW).v $(BLOCK_SPEF) $(VIEW)_pins.txt
	$$(call timing_session,flat,$(2),$(3))
endef

$(eval $(call timing_rules,$(TIMING),$(RESULTS)/6_final.v,$(RESULTS)/6_final.spef))

TABLES = $(PYTHON_EXE) $(SLICE_ROOT)/timing_tables.py
# Whose model allowances of the integration notes apply: rcb, rcb-g1000 or rcb-l128
SLICE_DESIGN ?= rcb
COMPARE = $(PYTHON_EXE) $(SLICE_ROOT)/compare_timing.py --design $(SLICE_DESIGN)

.PHONY: timing timing-check timing-check-cases hold-repair
timing: $(RESULTS)/6_final.def
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(TIMING_JOBS) $(call figures_in,$(TIMING))
	$(TABLES) --timing $(TIMING) --output $(TIMING)/summary.txt

# The models against flat timing, within the integration notes
timing-check: timing
	$(COMPARE) --timing $(TIMING) --modes '$(MODES)' --corners '$(CORNERS)' > $(TIMING)/check.log; \
	status=$$?; cat $(TIMING)/check.log; exit $$status

# The check must fail on a FF model whose hold of one input is 2 ps too low,
# at that input and as optimistic, and on a SS model written as the router's
# timer times by default (inputs that carry one signal switching together),
# as pessimistic
CASE = $(TIMING)/cases/hold_lowered
CASE_PIN = ingress2_data[5]
JOINT_CASE = $(TIMING)/cases/joint_inputs
# The block's constraints of each mode: $(BLOCK_CONSTRAINTS)_func.sdc
BLOCK_CONSTRAINTS ?= $(RCB_ROOT)/constraints/rcb

$(CASE)/$(RCB_TOP)_FF.lib: $(VIEW)_FF.lib $(RCB_ROOT)/tests/cases/slice/lower_hold.py
	mkdir -p $(CASE)
	$(PYTHON_EXE) $(RCB_ROOT)/tests/cases/slice/lower_hold.py --lib $< --pin '$(CASE_PIN)' --by 2 --output $@

$(JOINT_CASE)/$(RCB_TOP)_SS.lib: $(VIEW).v $(VIEW).spef $(BLOCK_CONSTRAINTS)_func.sdc $(RCB_ROOT)/flow/timing_model.tcl
	mkdir -p $(JOINT_CASE)
	grep -v '^ *set_driving_cell' $(BLOCK_CONSTRAINTS)_func.sdc > $(JOINT_CASE)/model.sdc
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(RCB_ROOT)/flow NETLIST=$(VIEW).v SPEF=$(VIEW).spef CORNER=SS \
	  SDC=$(JOINT_CASE)/model.sdc LIB=$@ MODEL_TIMER_SETTING='$(MODEL_TIMER_DEFAULT)' \
	  $(PNR_EXE) -exit -no_init -threads 4 $(RCB_ROOT)/flow/timing_model.tcl > $(JOINT_CASE)/model.log 2>&1 || \
	  { tail -20 $(JOINT_CASE)/model.log; exit 1; }

$(JOINT_CASE)/model_%.txt: $(JOINT_CASE)/$(RCB_TOP)_SS.lib $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(TIMING_SCRIPTS) $(SLICE_SDC)
	$(call timing_session,model,$(RESULTS)/6_final.v,$(RESULTS)/6_final.spef,MODEL_LIB=$<)

$(CASE)/model_%.txt: $(CASE)/$(RCB_TOP)_FF.lib $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(TIMING_SCRIPTS) $(SLICE_SDC)
	$(call timing_session,model,$(RESULTS)/6_final.v,$(RESULTS)/6_final.spef,MODEL_LIB=$<)

timing-check-cases: $(CASE)/model_func_FF.txt $(TIMING)/flat_func_FF.txt $(TIMING)/model_func_FF.txt \
		$(JOINT_CASE)/model_func_SS.txt $(TIMING)/flat_func_SS.txt
	ln -sf $(TIMING)/flat_func_FF.txt $(CASE)/flat_func_FF.txt
	ln -sf $(TIMING)/flat_func_SS.txt $(JOINT_CASE)/flat_func_SS.txt
	@if $(COMPARE) --timing $(JOINT_CASE) --modes func --corners SS > $(JOINT_CASE)/check.log; then \
	  echo "FAIL  the model written with joint inputs was accepted"; exit 1; \
	elif grep -q '^FAIL  func SS  .*pessimistic beyond' $(JOINT_CASE)/check.log; then \
	  echo "PASS  joint_inputs rejected: $$(grep -c '^FAIL  func SS  .*pessimistic beyond' $(JOINT_CASE)/check.log) ports pessimistic beyond the tolerance, first $$(grep -m1 '^FAIL  func SS' $(JOINT_CASE)/check.log | cut -c15-)"; \
	else \
	  echo "FAIL  joint_inputs was rejected elsewhere:"; grep -m3 '^FAIL' $(JOINT_CASE)/check.log; exit 1; fi
	@expected='^FAIL  func FF  $(subst [,\[,$(subst ],\],$(CASE_PIN))) hold: .*optimistic'; \
	$(COMPARE) --timing $(TIMING) --modes func --corners FF > $(CASE)/good.log; \
	if grep -q "$$expected" $(CASE)/good.log; then \
	  echo "FAIL  the good model already fails at $(CASE_PIN)"; exit 1; fi; \
	if $(COMPARE) --timing $(CASE) --modes func --corners FF > $(CASE)/check.log; then \
	  echo "FAIL  the lowered hold of $(CASE_PIN) was accepted"; exit 1; \
	elif grep "$$expected" $(CASE)/check.log; then \
	  echo "PASS  hold_lowered rejected at $(CASE_PIN)"; \
	else \
	  echo "FAIL  hold_lowered was rejected elsewhere:"; grep -m3 '^FAIL' $(CASE)/check.log; exit 1; fi

# Hold repair of the slice on its own nets, at FF with the FF model, while SS
# keeps setup. The margin of 5 ps covers the 3 ps by which a model may read a
# hold slack above flat timing within the notes' tolerance, and 2 ps for the
# new wires, which the repair can only estimate.
REPAIR = $(SLICE_BUILD)/hold_repair
REPAIRED = $(REPAIR)/rcb_slice_hold
HOLD_MARGIN = 5

$(REPAIRED).v $(REPAIRED).spef &: $(RESULTS)/6_final.def $(SLICE_ROOT)/hold_repair.tcl $(SDC) $(MODELS)
	mkdir -p $(REPAIR)
	PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF=$(HANDOFF) DESIGN=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef \
	  SDC=$(SDC) DONT_USE='$(DONT_USE)' HOLD_MARGIN=$(HOLD_MARGIN) HOLD_REPAIR_OPTIONS='$(HOLD_REPAIR_OPTIONS)' \
	  OUTPUT=$(REPAIRED) \
	  $(PNR_EXE) -threads 4 -exit -no_init $(SLICE_ROOT)/hold_repair.tcl > $(REPAIR)/hold_repair.log 2>&1 || \
	  { tail -20 $(REPAIR)/hold_repair.log; exit 1; }
	grep -E '^hold_repair: [0-9]+ cells' $(REPAIR)/hold_repair.log

$(eval $(call timing_rules,$(TIMING)/repaired,$(REPAIRED).v,$(REPAIRED).spef))

hold-repair: $(REPAIRED).v
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(TIMING_JOBS) \
	  $(call figures_in,$(TIMING)) $(call figures_in,$(TIMING)/repaired)
	$(TABLES) --timing $(TIMING) --repaired $(TIMING)/repaired --repair-log $(REPAIR)/hold_repair.log \
	  --output $(TIMING)/summary.txt

# Trace of the model against flat timing at TRACE_PORTS, stage by stage: the
# worst path through each port both ways side by side, with the delay
# calculation of the stages at the pin, and the port's wire inside the block
# from BLOCK_DEF (the block's final DEF), its SPEF and its model
TRACE = $(TIMING)/trace
TRACE_PORTS ?=
TRACE_MODE ?= func
TRACE_CORNER ?= SS
TRACE_MIN_MAX ?= min
BLOCK_DEF ?=
file_name = $(subst [,_,$(subst ],,$(1)))

.PHONY: trace
trace: $(BLOCK_SPEF)
	@test -f $(RESULTS)/6_final.def || { echo "FAIL  the slice has no final layout: make -f slice/slice.mk finish"; exit 1; }
	@test -n "$(TRACE_PORTS)" || { echo "FAIL  TRACE_PORTS names no port"; exit 1; }
	@test -f "$(BLOCK_DEF)" || { echo "FAIL  BLOCK_DEF ($(BLOCK_DEF)) is no file"; exit 1; }
	mkdir -p $(TRACE)
	@for port in $(TRACE_PORTS); do \
	  name=$$(echo $$port | sed 's/\[/_/; s/\]//'); \
	  for way in model flat; do \
	    if [ $$way = model ]; then sta="$(STA_model)"; else sta="$(STA_flat)"; fi; \
	    WAY=$$way MODE=$(TRACE_MODE) CORNER=$(TRACE_CORNER) PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF=$(HANDOFF) \
	      NETLIST=$(RESULTS)/6_final.v SPEF=$(RESULTS)/6_final.spef BLOCK_SPEF=$(BLOCK_SPEF) \
	      SDC=$(SLICE_CONSTRAINTS)_$(TRACE_MODE).sdc PORT=$$port MIN_MAX=$(TRACE_MIN_MAX) \
	      OUTPUT=$(TRACE)/$${name}_$$way.rpt $$sta $(SLICE_ROOT)/trace_port.tcl > $(TRACE)/$${name}_$$way.log 2>&1 & \
	  done; wait; \
	  for way in model flat; do \
	    test -f $(TRACE)/$${name}_$$way.rpt || { echo "FAIL  no $$way trace of $$port:"; tail -3 $(TRACE)/$${name}_$$way.log; exit 1; }; \
	  done; \
	  { $(PYTHON_EXE) $(SLICE_ROOT)/port_wire.py --def $(BLOCK_DEF) --spef $(VIEW).spef \
	      --lib $(VIEW)_$(TRACE_CORNER).lib "$$port" && \
	    $(PYTHON_EXE) $(RCB_ROOT)/scripts/trace_table.py $(TRACE)/$${name}_flat.rpt $(TRACE)/$${name}_model.rpt \
	      --names flat,model --title "$$port $(TRACE_MODE) $(TRACE_CORNER) $(TRACE_MIN_MAX): flat against model"; } \
	    > $(TRACE)/$${name}.txt || { cat $(TRACE)/$${name}.txt; exit 1; }; \
	  echo "trace: $(TRACE)/$${name}.txt"; \
	done
