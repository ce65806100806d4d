# Layout of rcb, stage by stage: make -f flow/flow.mk place

RCB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
.DEFAULT_GOAL := place
-include $(RCB_ROOT)/tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base

# The 1.0 GHz grade's own netlist, constraints, settings and views, so that a
# call that names only its variant never lays it out from the base netlist
ifeq ($(FLOW_VARIANT),g1000)
NETLIST ?= $(RCB_ROOT)/build/synth_g1000/rcb.v
CONSTRAINTS ?= $(RCB_ROOT)/constraints/rcb_g1000
FLOW_CONFIG ?= $(RCB_ROOT)/flow/config_g1000.mk
HANDOFF ?= $(RCB_ROOT)/build/handoff_g1000
HANDOFF_CHECK ?= $(RCB_ROOT)/build/handoff_check_g1000
SIGNOFF_REPORT ?= $(RCB_ROOT)/build/signoff/rcb_g1000/report.json
endif

# The derivative rcb-l128, which also has its own top and outline
ifeq ($(FLOW_VARIANT),l128)
NETLIST ?= $(RCB_ROOT)/build/synth_l128/rcb_l128.v
CONSTRAINTS ?= $(RCB_ROOT)/constraints/rcb_l128
FLOW_CONFIG ?= $(RCB_ROOT)/flow/config_l128.mk
RCB_OUTLINE ?= $(RCB_ROOT)/flow/outline_l128.mk
HANDOFF ?= $(RCB_ROOT)/build/handoff_l128
HANDOFF_CHECK ?= $(RCB_ROOT)/build/handoff_check_l128
SIGNOFF_REPORT ?= $(RCB_ROOT)/build/signoff/rcb_l128/report.json
RCB_TOP ?= rcb_l128
endif

# Stepping B0 of each design: its own netlist and views on the design's
# constraints, settings, outline and pins
ifeq ($(FLOW_VARIANT),b0)
NETLIST ?= $(RCB_ROOT)/build/synth_b0/rcb.v
FLOW_CONFIG ?= $(RCB_ROOT)/flow/config_b0.mk
PLACE_SETTINGS = $(RCB_ROOT)/flow/b0.mk
HANDOFF ?= $(RCB_ROOT)/build/handoff_b0
HANDOFF_CHECK ?= $(RCB_ROOT)/build/handoff_check_b0
SIGNOFF_REPORT ?= $(RCB_ROOT)/build/signoff/rcb_b0/report.json
endif
ifeq ($(FLOW_VARIANT),g1000_b0)
NETLIST ?= $(RCB_ROOT)/build/synth_g1000_b0/rcb.v
CONSTRAINTS ?= $(RCB_ROOT)/constraints/rcb_g1000
FLOW_CONFIG ?= $(RCB_ROOT)/flow/config_g1000_b0.mk
PLACE_SETTINGS = $(RCB_ROOT)/flow/b0.mk
HANDOFF ?= $(RCB_ROOT)/build/handoff_g1000_b0
HANDOFF_CHECK ?= $(RCB_ROOT)/build/handoff_check_g1000_b0
SIGNOFF_REPORT ?= $(RCB_ROOT)/build/signoff/rcb_g1000_b0/report.json
SPARE_MAP_DESIGN ?= rcb-g1000-b0
endif

# Top module, and the name of every hand-off view. The results stay under
# rcb/<variant> whatever the top, since the flow's nickname is rcb.
RCB_TOP ?= rcb
export RCB_TOP

NETLIST ?= $(RCB_ROOT)/build/synth/rcb.v
# Constraints of each mode: $(CONSTRAINTS)_func.sdc and $(CONSTRAINTS)_shift.sdc
CONSTRAINTS ?= $(RCB_ROOT)/constraints/rcb
SDC ?= $(CONSTRAINTS)_func.sdc
# Layout settings: the base design's, or a grade's file that includes them
FLOW_CONFIG ?= $(RCB_ROOT)/flow/config.mk
RCB_OUTLINE ?= $(RCB_ROOT)/flow/outline.mk

WORK = $(RCB_ROOT)/build/flow
RESULTS = $(WORK)/results/asap7/rcb/$(FLOW_VARIANT)
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export RCB_OUTLINE

# The platform sets its own list of cells to avoid, so it is given here.
# DFFHQx4 has no scan twin; scan flops and clock gates stay allowed for sizing.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	SYNTH_NETLIST_FILES=$(NETLIST) SDC_FILE=$(SDC) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=8 \
	DONT_USE_CELLS='$(DONT_USE)' \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# DEF from a stage's database, for sign-off and pictures
WRITE_DEF = $(PNR_EXE) -exit -no_init $(RCB_ROOT)/flow/write_def.tcl
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(RCB_ROOT)/flow/picture.tcl

FLOORPLAN_HOOKS = $(FLOW_CONFIG) $(addprefix $(RCB_ROOT)/flow/,config.mk pre_floorplan.tcl pins.tcl scan_swap.tcl macros.tcl taps.tcl pdn.tcl) $(RCB_OUTLINE) \
	$(RCB_ROOT)/handoff/$(RCB_TOP)_pins.txt
PLACE_HOOKS = $(addprefix $(RCB_ROOT)/flow/,post_global_place.tcl scan_stitch.tcl spares.tcl port_buffers.tcl) $(PLACE_SETTINGS)
CTS_HOOKS = $(RCB_ROOT)/flow/cts.tcl $(RCB_ROOT)/flow/post_cts.tcl
FINISH_HOOKS = $(RCB_ROOT)/flow/final.tcl

.PHONY: floorplan place cts route finish outline check timing check-tools check-eco-tools place-check-cases picture
floorplan: $(RESULTS)/2_floorplan.png
place: $(RESULTS)/3_place.png $(RESULTS)/3_place_check.log
cts: $(RESULTS)/4_cts.png
route: $(RESULTS)/5_route.png
finish: $(RESULTS)/6_final.png

check-tools:
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set: tools/tools.mk is missing"; exit 1; }

check-eco-tools:
	@test -n "$(ECO_ROUTE_MARKER_COUNT)" || { echo "ECO_ROUTE_MARKER_COUNT is not set: tools/tools.mk is missing"; exit 1; }

# Outline, once at RTL freeze
outline: check-tools
	PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(NETLIST) OUTLINE=$(RCB_OUTLINE) \
	  $(PNR_EXE) -exit -no_init $(RCB_ROOT)/flow/floorplan.tcl

# The netlist and constraints are compared by content on every call, and
# copied only when they differ, so that the stages after them are redone when
# a variant is given another netlist even if that file is older
.PHONY: FORCE
FORCE:

$(RESULTS)/1_2_yosys.v: $(NETLIST) FORCE
	mkdir -p $(RESULTS)
	cmp -s $< $@ || cp $< $@

$(RESULTS)/1_2_yosys.sdc: $(SDC) FORCE
	mkdir -p $(RESULTS)
	cmp -s $< $@ || cp $< $@

$(RESULTS)/2_floorplan.def: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(FLOORPLAN_HOOKS) | check-tools
	$(ORFS) do-1_synth do-floorplan
	DESIGN=$(RESULTS)/2_floorplan.odb DEF=$@ $(WRITE_DEF)

$(RESULTS)/3_place.def: $(RESULTS)/2_floorplan.def $(PLACE_HOOKS)
	$(ORFS) do-place
	DESIGN=$(RESULTS)/3_place.odb DEF=$@ VERILOG=$(RESULTS)/3_place.v $(WRITE_DEF)

# Placement checks: constraints that match nothing, untimed endpoints,
# placement and macro faults, supply pins off their nets
PLACE_CHECK_SDC ?= $(SDC) $(CONSTRAINTS)_shift.sdc
PLACE_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILES="$(PLACE_CHECK_SDC)" \
	$(PNR_EXE) -exit -no_init $(RCB_ROOT)/flow/check_place.tcl

$(RESULTS)/3_place_check.log: $(RESULTS)/3_place.def $(PLACE_CHECK_SDC) $(RCB_ROOT)/flow/check_place.tcl
	DESIGN=$(RESULTS)/3_place.odb $(PLACE_CHECK) > $@.partial 2>&1 || \
	  { grep -E '^FAULT|^Error|placement check' $@.partial; exit 1; }
	mv $@.partial $@
	tail -1 $@

# The check must fail on each bad input in tests/cases/placement
CASES = $(RCB_ROOT)/tests/cases/placement
place-check-cases: $(RESULTS)/3_place.def
	! DESIGN=$(RESULTS)/3_place.odb SDC_FILES=$(CASES)/unmatched.sdc \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_EXE) -exit -no_init $(RCB_ROOT)/flow/check_place.tcl \
	  > $(RESULTS)/3_place_check_sdc.log 2>&1
	grep -E '^FAULT|placement check' $(RESULTS)/3_place_check_sdc.log | head -20
	DESIGN=$(RESULTS)/3_place.odb FAULTY=$(RESULTS)/3_place_faulty.odb \
	  $(PNR_EXE) -exit -no_init $(CASES)/faulty_layout.tcl
	! DESIGN=$(RESULTS)/3_place_faulty.odb $(PLACE_CHECK) > $(RESULTS)/3_place_check_layout.log 2>&1
	grep -E '^FAULT|placement check' $(RESULTS)/3_place_check_layout.log | head -20

$(RESULTS)/4_cts.def: $(RESULTS)/3_place_check.log $(CTS_HOOKS)
	$(ORFS) do-cts
	DESIGN=$(RESULTS)/4_cts.odb DEF=$@ $(WRITE_DEF)

# A metal-only change starts from another variant's routed layout, so its
# variant runs none of the stages before routing
ifndef ECO_START
$(RESULTS)/5_route.def: $(RESULTS)/4_cts.def
	$(ORFS) do-route
	DESIGN=$(RESULTS)/5_route.odb DEF=$@ $(WRITE_DEF)

$(RESULTS)/6_final.def: $(RESULTS)/5_route.def $(FINISH_HOOKS)
	$(ORFS) do-finish gds
	DESIGN=$(RESULTS)/6_final.odb DEF=$@ $(WRITE_DEF)
else
# Metal-only change on the routed layout of the variant ECO_START, in a
# variant of its own: make -f flow/flow.mk eco ECO_START=base
# FLOW_VARIANT=eco_base ECO_PATCH=eco/rcb_trial.eco. The patched layout is
# finished and streamed as the stock flow does, from its fill step on.
START_RESULTS = $(WORK)/results/asap7/rcb/$(ECO_START)
setting = $(shell sed -n -E 's/^export $(1) = //p' $(RCB_ROOT)/flow/config.mk)
ECO_LOG = $(WORK)/logs/asap7/rcb/$(FLOW_VARIANT)/5_eco.log

$(RESULTS)/5_route.def: $(START_RESULTS)/6_final.odb $(START_RESULTS)/6_final.sdc $(ECO_PATCH) \
		$(RCB_ROOT)/flow/eco.tcl | check-tools check-eco-tools
	mkdir -p $(RESULTS) $(dir $(ECO_LOG))
	cp $(START_RESULTS)/6_final.sdc $(RESULTS)/5_route.sdc
	PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(START_RESULTS)/6_final.odb SDC=$(START_RESULTS)/6_final.sdc \
	  PATCH=$(abspath $(ECO_PATCH)) OUTPUT=$(RESULTS)/5_route.odb REPORT_DIR=$(RESULTS) NUM_CORES=8 \
	  ROUTE_OPTIONS='$(ECO_ROUTE_OPTIONS)' ROUTE_MARKER_COUNT='$(ECO_ROUTE_MARKER_COUNT)' \
	  $(foreach name,SPARE_PREFIX MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER,$(name)=$(call setting,$(name))) \
	  $(PNR_EXE) -exit -no_init $(RCB_ROOT)/flow/eco.tcl > $(ECO_LOG) 2>&1 || \
	  { grep -E '^eco|ECO FAIL|Error|ERROR' $(ECO_LOG) | tail -20; exit 1; }
	grep -E '^eco' $(ECO_LOG)
	DESIGN=$(RESULTS)/5_route.odb DEF=$@ $(WRITE_DEF)

$(RESULTS)/6_final.def: $(RESULTS)/5_route.def $(FINISH_HOOKS)
	$(ORFS) do-finish do-gds
	DESIGN=$(RESULTS)/6_final.odb DEF=$@ $(WRITE_DEF)
endif

.PHONY: eco
eco: $(RESULTS)/6_final.def

$(RESULTS)/%.png: $(RESULTS)/%.def
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PNG=$@ $(PICTURE)

# Small picture of the final layout for the documents
picture: $(RESULTS)/layout.png
$(RESULTS)/layout.png: $(RESULTS)/6_final.def $(RCB_ROOT)/flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PNG=$@ RESOLUTION=0.3 CLOCK_NETS_ONLY=1 $(PICTURE)

# Spare cells: count, mix, reach, ties and clocks, on the placed or the final
# layout; the cases must each fail at their own item
SPARE_CHECK = $(PYTHON_EXE) $(RCB_ROOT)/scripts/check_spares.py --lef-dir $(PLATFORM_DIR)/lef \
	--config $(FLOW_CONFIG)
SPARE_CASES = $(RESULTS)/spare_cases

# A metal-only change's layout has the spares of its patch in use
SPARE_USED = $(if $(ECO_START),--used $(abspath $(ECO_PATCH)))

.PHONY: spares-placed spares-final spare-cases
spares-placed: $(RESULTS)/3_place.def
	$(SPARE_CHECK) --def $< --stage placed

spares-final: $(RESULTS)/6_final.def
	$(SPARE_CHECK) --def $< --stage final $(SPARE_USED)

spare-cases: $(RESULTS)/3_place.def
	rm -rf $(SPARE_CASES)
	$(PYTHON_EXE) $(RCB_ROOT)/tests/cases/spares/make_cases.py $< $(SPARE_CASES)
	@status=0; \
	for case in cluster_removed output_connected flop_clock_gated; do \
	  item=$$(cat $(SPARE_CASES)/$$case.expected); \
	  if $(SPARE_CHECK) --def $(SPARE_CASES)/$$case.def --stage placed > $(SPARE_CASES)/$$case.log 2>&1; then \
	    echo "FAIL  $$case was accepted"; status=1; \
	  elif grep -q "^FAIL  $$item " $(SPARE_CASES)/$$case.log; then \
	    echo "PASS  $$case rejected: $$(grep -m1 "^FAIL  $$item " $(SPARE_CASES)/$$case.log)"; \
	  else \
	    echo "FAIL  $$case was rejected elsewhere: $$(grep -m1 '^FAIL' $(SPARE_CASES)/$$case.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# The final layout with its spare cells marked, for the documents
.PHONY: picture-spares
picture-spares: $(RESULTS)/spares.png
$(RESULTS)/spares.png: $(RESULTS)/6_final.def $(RCB_ROOT)/scripts/spare_picture.py
	$(PYTHON_EXE) $(RCB_ROOT)/scripts/spare_picture.py --def $< --lef-dir $(PLATFORM_DIR)/lef \
	  --config $(FLOW_CONFIG) --top $(RCB_TOP) --png $@

# Floorplan and scan targets on the placed design
check:
	FLOORPLAN_DEF=$(RESULTS)/2_floorplan.def PLACED_DEF=$(RESULTS)/3_place.def \
	  CONFIG=$(FLOW_CONFIG) OUTLINE=$(RCB_OUTLINE) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit -no_init $(RCB_ROOT)/scripts/check_floorplan.tcl

# Static drop of the grid on the placed layout, at the currents that
# sign-off applies, before routing
.PHONY: ir-estimate derates
ir-estimate: $(RESULTS)/3_place.def
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< OUTPUT=$(RESULTS)/ir_estimate \
	  openroad -exit -no_init $(RCB_ROOT)/flow/ir_estimate.tcl

# The register files' derate in the constraints of both modes, on the placed
# netlist; REGISTER_FILES gives the count expected
derates: $(RESULTS)/3_place.def
	PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(RESULTS)/3_place.v SDC_FILES="$(PLACE_CHECK_SDC)" \
	  $(if $(REGISTER_FILES),REGISTER_FILES=$(REGISTER_FILES)) \
	  openroad -exit -no_init $(RCB_ROOT)/scripts/check_derates.tcl

# Setup timing of one stage at the slow corner: make -f flow/flow.mk timing STAGE=3_place
STAGE ?= 3_place
timing: check-tools
	PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(RESULTS)/$(STAGE).odb SDC=$(RESULTS)/$(STAGE).sdc \
	  $(PNR_EXE) -exit -no_init $(RCB_ROOT)/flow/timing.tcl > $(RESULTS)/$(STAGE)_timing.rpt
	grep -E 'worst slack|tns|slack \(' $(RESULTS)/$(STAGE)_timing.rpt

# Hand-off views of the routed block
# They take the final layout as it stands and never rebuild it: the main
# Makefile's handoff target runs finish first.
HANDOFF ?= $(RCB_ROOT)/build/handoff
CORNER_NAMES = SS TT FF
MODE_NAMES = func shift
VIEW = $(HANDOFF)/$(RCB_TOP)
HANDOFF_SDC = $(foreach mode,$(MODE_NAMES),$(foreach corner,$(CORNER_NAMES),$(VIEW)_$(mode)_$(corner).sdc))
HANDOFF_VIEWS = $(VIEW).gds $(VIEW).lef $(VIEW).v $(VIEW).spef \
	$(VIEW)_pins.txt $(VIEW)_spares.csv $(HANDOFF_SDC) \
	$(foreach corner,$(CORNER_NAMES),$(VIEW)_$(corner).lib)
PYTHON_EXE ?= python3

.PHONY: handoff handoff-check handoff-check-cases handoff-figures
handoff: handoff-check

$(VIEW).gds: $(RESULTS)/6_final.gds
	mkdir -p $(HANDOFF)
	cp $< $@

$(VIEW).v: $(RESULTS)/6_final.v
	mkdir -p $(HANDOFF)
	cp $< $@

# Parasitics as sign-off extracts them: OpenROAD's extraction of the final
# DEF with the platform's rules and cut resistances. The date line is emptied,
# so that the same layout gives the same file.
$(VIEW).spef: $(RESULTS)/6_final.def $(RCB_ROOT)/flow/parasitics.tcl
	mkdir -p $(HANDOFF)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< SPEF=$@.partial \
	  openroad -no_splash -exit -no_init -threads 1 $(RCB_ROOT)/flow/parasitics.tcl > $(RESULTS)/parasitics.log 2>&1 || \
	  { tail -20 $(RESULTS)/parasitics.log; rm -f $@.partial; exit 1; }
	sed -i '1,10s/^\*DATE .*/*DATE ""/' $@.partial
	mv $@.partial $@

# The supply pins are cut out of the abstract's M9 blockage for the parent's straps
$(VIEW).lef: $(RESULTS)/6_final.odb $(RCB_ROOT)/flow/abstract.tcl $(RCB_ROOT)/flow/abstract_supplies.py
	mkdir -p $(HANDOFF)
	DESIGN=$(RESULTS)/6_final.odb LEF=$(RESULTS)/6_final_abstract.lef $(PNR_EXE) -exit -no_init $(RCB_ROOT)/flow/abstract.tcl
	$(PYTHON_EXE) $(RCB_ROOT)/flow/abstract_supplies.py $(RESULTS)/6_final_abstract.lef $@

# Spare map, written by the spare check of the final layout
SPARE_MAP_DESIGN ?= $(if $(filter base,$(FLOW_VARIANT)),rcb,rcb-$(FLOW_VARIANT))

$(VIEW)_spares.csv: $(RESULTS)/6_final.def $(RCB_ROOT)/scripts/check_spares.py $(if $(ECO_START),$(ECO_PATCH))
	mkdir -p $(HANDOFF)
	$(SPARE_CHECK) --def $< --stage final --name $(SPARE_MAP_DESIGN) $(SPARE_USED) --map $@.partial > $(RESULTS)/spares_final.log || \
	  { grep -E '^FAIL' $(RESULTS)/spares_final.log; rm -f $@.partial; exit 1; }
	mv $@.partial $@

$(VIEW)_pins.txt: $(RESULTS)/6_final.odb $(RCB_ROOT)/flow/pin_order.tcl
	mkdir -p $(HANDOFF)
	DESIGN=$(RESULTS)/6_final.odb PINS=$@ $(PNR_EXE) -exit -no_init $(RCB_ROOT)/flow/pin_order.tcl

# Constraints of each mode and corner, with the port budgets as numbers.
# The budgets count from the mean clock arrival, which differs by corner
# (on this layout 94 ps apart between SS and FF), so no single file serves
# every corner.
# They are written in OpenSTA, sign-off's timer: the router's own picks
# another reference register, and its slacks differ by up to 2 ps.
CORNER_SESSION = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(RCB_ROOT)/flow \
	NETLIST=$(VIEW).v SPEF=$(VIEW).spef
HANDOFF_CHECK ?= $(RCB_ROOT)/build/handoff_check
mode_of = $(firstword $(subst _, ,$(1)))
corner_of = $(lastword $(subst _, ,$(1)))

$(VIEW)_%.sdc: $(VIEW).v $(VIEW).spef $(CONSTRAINTS)_func.sdc \
		$(CONSTRAINTS)_shift.sdc $(RCB_ROOT)/flow/handoff_sdc.tcl $(RCB_ROOT)/flow/read_corner.tcl
	mkdir -p $(HANDOFF_CHECK)
	$(CORNER_SESSION) MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) \
	  SDC=$(CONSTRAINTS)_$(call mode_of,$*).sdc OUTPUT=$@.partial \
	  openroad -no_splash -exit $(RCB_ROOT)/flow/handoff_sdc.tcl > $(HANDOFF_CHECK)/sdc_$*.log 2>&1 || \
	  { tail -20 $(HANDOFF_CHECK)/sdc_$*.log; rm -f $@.partial; exit 1; }
	mv $@.partial $@
	grep -E '^$(call mode_of,$*) $(call corner_of,$*): ' $(HANDOFF_CHECK)/sdc_$*.log

# The models come from the functional constraints without set_driving_cell,
# since the model would count the clock port's driver into every arc.
$(RESULTS)/$(RCB_TOP)_model.sdc: $(SDC)
	grep -v '^ *set_driving_cell' $< > $@

# They are written from the hand-off netlist and parasitics, and the router's
# timer takes MODEL_TIMER_SETTING (tools/tools.mk) to time as sign-off does.
$(VIEW)_%.lib: $(VIEW).v $(VIEW).spef $(RESULTS)/$(RCB_TOP)_model.sdc $(RCB_ROOT)/flow/timing_model.tcl \
		$(RCB_ROOT)/flow/read_corner.tcl
	mkdir -p $(HANDOFF)
	$(CORNER_SESSION) CORNER=$* SDC=$(RESULTS)/$(RCB_TOP)_model.sdc LIB=$@.partial \
	  MODEL_TIMER_SETTING='$(MODEL_TIMER_SETTING)' \
	  $(PNR_EXE) -exit -no_init -threads 4 $(RCB_ROOT)/flow/timing_model.tcl > $(RESULTS)/$(RCB_TOP)_$*_model.log 2>&1 || \
	  { tail -20 $(RESULTS)/$(RCB_TOP)_$*_model.log; rm -f $@.partial; exit 1; }
	mv $@.partial $@

# Check of the views
# Slacks under the project's and the hand-off constraints, port timing of the
# netlist and of each model, then the views against the layout and each other
HANDOFF_TIMING = $(RCB_ROOT)/scripts/handoff_timing.tcl
HANDOFF_FIGURES = \
	$(foreach mode,$(MODE_NAMES),$(foreach corner,$(CORNER_NAMES), \
	  $(HANDOFF_CHECK)/timing/slacks_project_$(mode)_$(corner).txt \
	  $(HANDOFF_CHECK)/timing/slacks_handoff_$(mode)_$(corner).txt)) \
	$(foreach corner,$(CORNER_NAMES),$(HANDOFF_CHECK)/timing/flat_$(corner).txt $(HANDOFF_CHECK)/timing/model_$(corner).txt)
SIGNOFF_REPORT ?= $(RCB_ROOT)/build/signoff/rcb/report.json
# Pins are held to the committed pin order of the top
PIN_REFERENCE ?= $(RCB_ROOT)/handoff/$(RCB_TOP)_pins.txt
CHECK_HANDOFF = $(PYTHON_EXE) $(RCB_ROOT)/scripts/check_handoff.py --top $(RCB_TOP) --def $(RESULTS)/6_final.def \
	--pins $(PIN_REFERENCE) --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
	--modes '$(MODE_NAMES)' --corners '$(CORNER_NAMES)'

# One line a session's failure, with the end of its log
define timing_session
	@mkdir -p $(dir $@)
	@$(1) OUTPUT=$@.partial $(2) $(HANDOFF_TIMING) > $@.log 2>&1 || \
	  { echo "FAIL  $(notdir $@) ended without a result:"; tail -5 $@.log; rm -f $@.partial; exit 1; }
	@mv $@.partial $@
endef

$(HANDOFF_CHECK)/timing/slacks_project_%.txt: $(VIEW).v $(VIEW).spef $(HANDOFF_TIMING) \
		$(CONSTRAINTS)_func.sdc $(CONSTRAINTS)_shift.sdc
	$(call timing_session,$(CORNER_SESSION) ROLE=slacks MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) \
	  SDC=$(CONSTRAINTS)_$(call mode_of,$*).sdc,openroad -no_splash -exit)

$(HANDOFF_CHECK)/timing/slacks_handoff_%.txt: $(VIEW)_%.sdc $(HANDOFF_TIMING)
	$(call timing_session,$(CORNER_SESSION) ROLE=slacks MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) \
	  SDC=$<,openroad -no_splash -exit)

$(HANDOFF_CHECK)/timing/flat_%.txt: $(VIEW)_func_%.sdc $(HANDOFF_TIMING)
	$(call timing_session,$(CORNER_SESSION) ROLE=flat CORNER=$* SDC=$<,openroad -no_splash -exit)

$(HANDOFF_CHECK)/timing/model_%.txt: $(VIEW)_%.lib $(VIEW)_func_%.sdc $(VIEW).v $(HANDOFF_TIMING)
	$(call timing_session,ROLE=model CORNER=$* LIB=$< SDC=$(VIEW)_func_$*.sdc NETLIST=$(VIEW).v,sta -no_splash -exit)

# Views no longer written are taken out of the hand-off
handoff-check:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j4 $(HANDOFF_VIEWS) $(HANDOFF_FIGURES)
	rm -f $(filter-out $(HANDOFF_VIEWS),$(wildcard $(HANDOFF)/*))
	$(CHECK_HANDOFF) --views $(HANDOFF) --timing $(HANDOFF_CHECK)/timing > $(HANDOFF_CHECK)/check.log; \
	status=$$?; cat $(HANDOFF_CHECK)/check.log; exit $$status

# The same once the sign-off has run, with its worst slacks of each mode and
# corner held to those of the hand-off constraints and parasitics
.PHONY: handoff-signoff-check
handoff-signoff-check: handoff-check
	$(CHECK_HANDOFF) --views $(HANDOFF) --timing $(HANDOFF_CHECK)/timing \
	  --signoff-report $(SIGNOFF_REPORT) > $(HANDOFF_CHECK)/check_signoff.log; \
	status=$$?; grep -E '^(PASS|FAIL|INFO)  sign-off|^HANDOFF' $(HANDOFF_CHECK)/check_signoff.log; exit $$status

# The check must fail on each bad input of tests/cases/handoff, at its own item
HANDOFF_CASES = lef_pin_moved lef_m5_open lef_supplies_blocked lef_supply_ends_blocked gds_m9_in_column gds_renamed lib_ff_slow sdc_ss_at_ff sdc_sourced view_missing
MAKE_FAULTS = RAW_ABSTRACT=$(RESULTS)/6_final_abstract.lef PROJECT_SDC=$(SDC) \
	$(PYTHON_EXE) $(RCB_ROOT)/tests/cases/handoff/make_faults.py

handoff-check-cases: handoff-check
	@status=0; \
	for case in $(HANDOFF_CASES); do \
	  folder=$(HANDOFF_CHECK)/cases/$$case; \
	  $(MAKE_FAULTS) $$case $(HANDOFF) $(HANDOFF_CHECK)/timing $$folder > /dev/null || exit 1; \
	  case $$case in \
	  lib_ff_slow) \
	    rm $$folder/timing/model_FF.txt; \
	    ROLE=model CORNER=FF LIB=$$folder/views/$(RCB_TOP)_FF.lib SDC=$(VIEW)_func_FF.sdc NETLIST=$(VIEW).v \
	      OUTPUT=$$folder/timing/model_FF.txt sta -no_splash -exit $(HANDOFF_TIMING) > $$folder/session.log 2>&1 || exit 1;; \
	  sdc_ss_at_ff) \
	    rm $$folder/timing/slacks_handoff_func_FF.txt; \
	    $(CORNER_SESSION) ROLE=slacks MODE=func CORNER=FF SDC=$$folder/views/$(RCB_TOP)_func_FF.sdc \
	      OUTPUT=$$folder/timing/slacks_handoff_func_FF.txt openroad -no_splash -exit $(HANDOFF_TIMING) \
	      > $$folder/session.log 2>&1 || exit 1;; \
	  esac; \
	  expected="FAIL  $$(cat $$folder/expected)"; \
	  if $(CHECK_HANDOFF) --views $$folder/views --timing $$folder/timing > $$folder/check.log 2>&1; then \
	    echo "FAIL  $$case was accepted"; status=1; \
	  elif grep -q "^$$expected" $$folder/check.log; then \
	    echo "PASS  $$case rejected: $$(grep -m1 "^$$expected" $$folder/check.log)"; \
	  else \
	    echo "FAIL  $$case was rejected elsewhere: $$(grep -m1 -E '^FAIL|Error' $$folder/check.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# The sign-off comparison must fail on parasitics of the router's own
# extraction, the hand-off's way before release 1.7, which read worst setup at
# SS 4.2 ps below sign-off's on the base layout
SIGNOFF_CASE = $(HANDOFF_CHECK)/cases/spef_router
.PHONY: handoff-signoff-check-case
handoff-signoff-check-case: handoff-signoff-check
	rm -rf $(SIGNOFF_CASE)
	mkdir -p $(SIGNOFF_CASE)/timing
	cp $(HANDOFF_CHECK)/timing/*.txt $(SIGNOFF_CASE)/timing/
	$(CORNER_SESSION) SPEF=$(RESULTS)/6_final.spef ROLE=slacks MODE=func CORNER=SS SDC=$(VIEW)_func_SS.sdc \
	  OUTPUT=$(SIGNOFF_CASE)/timing/slacks_handoff_func_SS.txt openroad -no_splash -exit $(HANDOFF_TIMING) \
	  > $(SIGNOFF_CASE)/session.log 2>&1 || { tail -5 $(SIGNOFF_CASE)/session.log; exit 1; }
	@if $(CHECK_HANDOFF) --views $(HANDOFF) --timing $(SIGNOFF_CASE)/timing \
	    --signoff-report $(SIGNOFF_REPORT) > $(SIGNOFF_CASE)/check.log 2>&1; then \
	  echo "FAIL  spef_router was accepted"; exit 1; \
	elif grep -q '^FAIL  sign-off func SS  ' $(SIGNOFF_CASE)/check.log; then \
	  echo "PASS  spef_router rejected: $$(grep -m1 '^FAIL  sign-off func SS' $(SIGNOFF_CASE)/check.log)"; \
	else \
	  echo "FAIL  spef_router was rejected elsewhere: $$(grep -m1 -E '^FAIL|Error' $(SIGNOFF_CASE)/check.log)"; exit 1; \
	fi

# Trace of the views against sign-off, outside CI: the worst setup path at SS
# and the worst hold path at FF with the router's extraction and with the
# hand-off's (sign-off's), and the hold path from TRACE_PORT through the block
# as the router's timer times it by default and as OpenSTA times it. Each pair
# is timed on the same path, side by side in $(TRACE)/*.txt.
TRACE = $(HANDOFF_CHECK)/trace
TRACE_PORT ?= ahb_hwdata[1]
TRACE_EDGE ?= fall
TRACE_PATH = $(RCB_ROOT)/scripts/trace_path.tcl
TRACE_TABLE = $(PYTHON_EXE) $(RCB_ROOT)/scripts/trace_table.py
TRACE_SESSION = $(CORNER_SESSION) MODE=func
ends_of = from=$$(sed -n '1s/^\# from \(.*\) to .*/\1/p' $(1)); to=$$(sed -n '1s/^\# from .* to \(.*\)$$/\1/p' $(1))

.PHONY: trace
trace: $(VIEW).v $(VIEW).spef $(RESULTS)/$(RCB_TOP)_model.sdc
	mkdir -p $(TRACE)
	@for check in setup:SS:max hold:FF:min; do \
	  set -- $$(echo $$check | tr : ' '); \
	  $(TRACE_SESSION) SDC=$(SDC) CORNER=$$2 MIN_MAX=$$3 OUTPUT=$(TRACE)/$$1_signoff.rpt \
	    openroad -no_splash -exit $(TRACE_PATH) > $(TRACE)/$$1_signoff.log 2>&1 || { tail -5 $(TRACE)/$$1_signoff.log; exit 1; }; \
	  $(call ends_of,$(TRACE)/$$1_signoff.rpt); \
	  $(TRACE_SESSION) SDC=$(SDC) SPEF=$(RESULTS)/6_final.spef CORNER=$$2 MIN_MAX=$$3 FROM="$$from" TO="$$to" \
	    OUTPUT=$(TRACE)/$$1_router.rpt openroad -no_splash -exit $(TRACE_PATH) > $(TRACE)/$$1_router.log 2>&1 || \
	    { tail -5 $(TRACE)/$$1_router.log; exit 1; }; \
	  $(TRACE_TABLE) $(TRACE)/$$1_router.rpt $(TRACE)/$$1_signoff.rpt --names router-spef,handoff-spef \
	    --title "$(RCB_TOP) $(FLOW_VARIANT) worst $$1 at $$2: $$from to $$to" > $(TRACE)/$$1.txt || exit 1; \
	  tail -3 $(TRACE)/$$1.txt; \
	done
	@$(TRACE_SESSION) SDC=$(RESULTS)/$(RCB_TOP)_model.sdc MODEL_SESSION=1 CORNER=SS MIN_MAX=min FROM='$(TRACE_PORT)' \
	  EDGE=$(TRACE_EDGE) OUTPUT=$(TRACE)/model_hold_sta.rpt openroad -no_splash -exit $(TRACE_PATH) \
	  > $(TRACE)/model_hold_sta.log 2>&1 || { tail -5 $(TRACE)/model_hold_sta.log; exit 1; }; \
	$(call ends_of,$(TRACE)/model_hold_sta.rpt); \
	$(TRACE_SESSION) SDC=$(RESULTS)/$(RCB_TOP)_model.sdc MODEL_SESSION=1 CORNER=SS MIN_MAX=min FROM='$(TRACE_PORT)' \
	  EDGE=$(TRACE_EDGE) TO="$$to" MODEL_TIMER_SETTING='$(MODEL_TIMER_DEFAULT)' OUTPUT=$(TRACE)/model_hold_router.rpt \
	  $(PNR_EXE) -exit -no_init $(TRACE_PATH) > $(TRACE)/model_hold_router.log 2>&1 || \
	  { tail -5 $(TRACE)/model_hold_router.log; exit 1; }; \
	$(TRACE_TABLE) $(TRACE)/model_hold_router.rpt $(TRACE)/model_hold_sta.rpt --names router-timer,opensta \
	  --title "$(RCB_TOP) $(FLOW_VARIANT) hold at SS from $(TRACE_PORT) ($(TRACE_EDGE)) to $$to, block alone" \
	  > $(TRACE)/model_hold.txt || exit 1; \
	tail -3 $(TRACE)/model_hold.txt

# Figures of the integration notes, from the views in build/handoff
handoff-figures: $(HANDOFF_VIEWS)
	$(PYTHON_EXE) $(RCB_ROOT)/scripts/handoff_figures.py --views $(HANDOFF) --top $(RCB_TOP) \
	  --chains $(RESULTS)/scan_chains.txt --corners '$(CORNER_NAMES)'
