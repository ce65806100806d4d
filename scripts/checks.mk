# Checks of the routed block beyond those of the sign-off command, for the main Makefile

include tools/sim_checks.mk

CHECKS_DIR ?= build/checks
# Constraints of each mode: $(CHECKS_CONSTRAINTS)_func.sdc and _shift.sdc
CHECKS_CONSTRAINTS ?= constraints/rcb
CHECKS_RESULTS ?= build/flow/results/asap7/rcb/base
CHECKS_DEF ?= $(CHECKS_RESULTS)/6_final.def
CHECKS_SPEF ?= $(CHECKS_RESULTS)/6_final.spef
CHECKS_NETLIST ?= $(CHECKS_RESULTS)/6_final.v
CHECKS_CHAINS ?= $(CHECKS_RESULTS)/scan_chains.txt
# Top of the netlist, and the benches that instantiate it
RCB_TOP ?= rcb
CHECKS_BENCH ?= tb/xcheck

.PHONY: signoff signoff-base signoff-a1 signoff-g1000 signoff-g1000-a1 signoff-l128 signoff-b0 signoff-g1000-b0 checks-b0 paths-b0 checks-g1000-b0 paths-g1000-b0 checks-l128 paths-l128 a1-paths a1-paths-g1000 signoff-eco-trial signoff-eco-trial-g1000 reading-g1000 checks-g1000 paths-g1000 checks paths gate-enables gate-enables-case gate-enables-case-b0 clock-tree vt-mix scan-shift xcheck xcheck-rtl xcheck-netlist check-faults

# Whole sign-off of every design and revision: A0 of the base, its metal
# revision A1, the derivative rcb-l128 and the base's stepping B0 in one lane,
# and A0, A1 and B0 of the 1.0 GHz grade in a second lane beside it. Each part
# goes on when an earlier one fails, so that every miss is seen at once. A0's
# layout and views come first, since parts of both lanes read them. Each
# part's output goes to build/signoff_parts, and is printed in full once both
# lanes have ended.
SIGNOFF_LANES = 'signoff-base signoff-a1 signoff-l128 signoff-b0' 'signoff-g1000 signoff-g1000-a1 signoff-g1000-b0'
SIGNOFF_PARTS_DIR = build/signoff_parts

signoff:
	rm -rf $(SIGNOFF_PARTS_DIR)
	mkdir -p $(SIGNOFF_PARTS_DIR)
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory -f flow/flow.mk finish
	$(MAKE) --no-print-directory -f flow/flow.mk handoff
	@for lane in $(SIGNOFF_LANES); do \
	  ( for part in $$lane; do \
	      start=$$(date +%s); \
	      if $(MAKE) --no-print-directory $$part > $(SIGNOFF_PARTS_DIR)/$$part.log 2>&1; then result=pass; else result=FAIL; fi; \
	      echo "$$result  $$part  $$(( ($$(date +%s) - start) / 60 )) min"; \
	      echo "$$result" > $(SIGNOFF_PARTS_DIR)/$$part.result; \
	    done ) & \
	done; \
	wait; \
	status=0; \
	for lane in $(SIGNOFF_LANES); do \
	  for part in $$lane; do \
	    echo "===== $$part"; \
	    cat $(SIGNOFF_PARTS_DIR)/$$part.log; \
	    grep -qx pass $(SIGNOFF_PARTS_DIR)/$$part.result 2>/dev/null || status=1; \
	  done; \
	done; \
	echo "Parts:"; \
	for lane in $(SIGNOFF_LANES); do for part in $$lane; do \
	  echo "  $$(cat $(SIGNOFF_PARTS_DIR)/$$part.result 2>/dev/null || echo missing)  $$part"; done; done; \
	exit $$status

# Sign-off of A0: synthesis, the layout through finish, the hand-off views
# where the flow has them, the sign-off command, then the checks and the path
# report below. The checks run even when the command fails, so that every miss
# is seen at once. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
signoff-base:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory -f flow/flow.mk finish
	if grep -qE '^handoff[[:space:]]*:' flow/flow.mk; then $(MAKE) --no-print-directory -f flow/flow.mk handoff; fi
	@status=0; \
	signoff run signoff/rcb.toml --out build/signoff/rcb $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -f flow/flow.mk handoff-signoff-check-case || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory paths || status=1; \
	exit $$status

# The same for the 1.0 GHz grade. The base layout is built first: the grade's
# sign-off holds its outline, pins and pin order to it.
G1000_CHECKS = CHECKS_DIR=build/checks_g1000 CHECKS_RESULTS=build/flow/results/asap7/rcb/g1000 \
	CHECKS_CONSTRAINTS=constraints/rcb_g1000 PATHS_SIGNOFF=build/signoff/rcb_g1000

signoff-g1000:
	$(MAKE) --no-print-directory synth-g1000
	$(MAKE) --no-print-directory finish
	$(G1000_FLOW) finish
	$(G1000_FLOW) handoff
	@status=0; \
	signoff run signoff/rcb_g1000.toml --out build/signoff/rcb_g1000 $(SIGNOFF_FLAGS) || status=1; \
	$(G1000_FLOW) handoff-signoff-check || status=1; \
	$(MAKE) --no-print-directory checks $(G1000_CHECKS) || status=1; \
	$(MAKE) --no-print-directory paths $(G1000_CHECKS) || status=1; \
	exit $$status

# Sign-off of A1: its synthesis from the patched copy, the metal-only change
# on A0's routed layout with its views, the sign-off command, the checks on the
# revised layout and the worst paths through the spares that it wires
A1_CHECKS = CHECKS_DIR=build/checks_a1 CHECKS_RESULTS=build/flow/results/asap7/rcb/a1_base \
	CHECKS_CHAINS=build/flow/results/asap7/rcb/base/scan_chains.txt XCHECK_RTL='$(A1_RTL)'
G1000_A1_CHECKS = CHECKS_DIR=build/checks_g1000_a1 CHECKS_RESULTS=build/flow/results/asap7/rcb/a1_g1000 \
	CHECKS_CHAINS=build/flow/results/asap7/rcb/g1000/scan_chains.txt CHECKS_CONSTRAINTS=constraints/rcb_g1000 \
	XCHECK_RTL='$(A1_RTL)'

signoff-a1:
	$(MAKE) --no-print-directory synth-a1
	$(MAKE) --no-print-directory handoff-a1
	@status=0; \
	signoff run signoff/rcb_a1.toml --out build/signoff/rcb_a1 $(SIGNOFF_FLAGS) || status=1; \
	$(A1_BASE) handoff-signoff-check HANDOFF=$(CURDIR)/$(A1_HANDOFF) HANDOFF_CHECK=$(CURDIR)/build/handoff_check_a1 \
	  SIGNOFF_REPORT=$(CURDIR)/build/signoff/rcb_a1/report.json SPARE_MAP_DESIGN=rcb-a1 || status=1; \
	$(MAKE) --no-print-directory checks $(A1_CHECKS) || status=1; \
	$(MAKE) --no-print-directory paths $(A1_CHECKS) PATHS_SIGNOFF=build/signoff/rcb_a1 || status=1; \
	$(MAKE) --no-print-directory a1-paths || status=1; \
	exit $$status

signoff-g1000-a1:
	$(MAKE) --no-print-directory synth-g1000-a1
	$(MAKE) --no-print-directory handoff-g1000-a1
	@status=0; \
	signoff run signoff/rcb_g1000_a1.toml --out build/signoff/rcb_g1000_a1 $(SIGNOFF_FLAGS) || status=1; \
	$(A1_G1000) handoff-signoff-check HANDOFF=$(CURDIR)/$(A1_G1000_HANDOFF) \
	  HANDOFF_CHECK=$(CURDIR)/build/handoff_check_g1000_a1 \
	  SIGNOFF_REPORT=$(CURDIR)/build/signoff/rcb_g1000_a1/report.json SPARE_MAP_DESIGN=rcb-g1000-a1 || status=1; \
	$(MAKE) --no-print-directory checks $(G1000_A1_CHECKS) || status=1; \
	$(MAKE) --no-print-directory paths $(G1000_A1_CHECKS) PATHS_SIGNOFF=build/signoff/rcb_g1000_a1 || status=1; \
	$(MAKE) --no-print-directory a1-paths-g1000 || status=1; \
	exit $$status

# Sign-off of the derivative rcb-l128: its synthesis from the patched copy, its
# own layout and views, the sign-off command, then the checks with its own
# constraints, benches and register-file models, and the worst paths
L128_CHECKS = CHECKS_DIR=build/checks_l128 CHECKS_RESULTS=build/flow/results/asap7/rcb/l128 \
	CHECKS_CONSTRAINTS=constraints/rcb_l128 RCB_TOP=rcb_l128 CHECKS_BENCH=build/l128/tb/xcheck \
	MACRO_MODELS='build/l128/macros/fakeregfile_128x64.sv build/l128/macros/fakeregfile_64x64.sv' \
	XCHECK_RTL='$(L128_RTL)' PATHS_SIGNOFF=build/signoff/rcb_l128

signoff-l128:
	$(MAKE) --no-print-directory synth-l128
	$(MAKE) --no-print-directory finish-l128
	$(MAKE) --no-print-directory handoff-l128
	@status=0; \
	signoff run signoff/rcb_l128.toml --out build/signoff/rcb_l128 $(SIGNOFF_FLAGS) || status=1; \
	$(L128_FLOW) handoff-signoff-check || status=1; \
	$(MAKE) --no-print-directory checks $(L128_CHECKS) || status=1; \
	$(MAKE) --no-print-directory paths $(L128_CHECKS) || status=1; \
	exit $$status

# Sign-off of B0 of each design: its synthesis from the patched copy, its own
# layout and views, the sign-off command, then the checks on its layout with
# the design's constraints, and the worst paths with the twelve gate enables
B0_CHECKS = CHECKS_DIR=build/checks_b0 CHECKS_RESULTS=build/flow/results/asap7/rcb/b0 \
	XCHECK_RTL='$(B0_RTL)' PATHS_SIGNOFF=build/signoff/rcb_b0 GATE_ENABLES=12
G1000_B0_CHECKS = CHECKS_DIR=build/checks_g1000_b0 CHECKS_RESULTS=build/flow/results/asap7/rcb/g1000_b0 \
	CHECKS_CONSTRAINTS=constraints/rcb_g1000 XCHECK_RTL='$(B0_RTL)' PATHS_SIGNOFF=build/signoff/rcb_g1000_b0 GATE_ENABLES=12

signoff-b0:
	$(MAKE) --no-print-directory synth-b0
	$(MAKE) --no-print-directory handoff-b0
	@status=0; \
	signoff run signoff/rcb_b0.toml --out build/signoff/rcb_b0 $(SIGNOFF_FLAGS) || status=1; \
	$(B0_FLOW) handoff-signoff-check || status=1; \
	$(MAKE) --no-print-directory checks $(B0_CHECKS) || status=1; \
	$(MAKE) --no-print-directory paths $(B0_CHECKS) || status=1; \
	exit $$status

signoff-g1000-b0:
	$(MAKE) --no-print-directory synth-g1000-b0
	$(MAKE) --no-print-directory handoff-g1000-b0
	@status=0; \
	signoff run signoff/rcb_g1000_b0.toml --out build/signoff/rcb_g1000_b0 $(SIGNOFF_FLAGS) || status=1; \
	$(G1000_B0_FLOW) handoff-signoff-check || status=1; \
	$(MAKE) --no-print-directory checks $(G1000_B0_CHECKS) || status=1; \
	$(MAKE) --no-print-directory paths $(G1000_B0_CHECKS) || status=1; \
	exit $$status

checks-b0:
	$(MAKE) --no-print-directory checks $(B0_CHECKS)

paths-b0:
	$(MAKE) --no-print-directory paths $(B0_CHECKS)

checks-g1000-b0:
	$(MAKE) --no-print-directory checks $(G1000_B0_CHECKS)

paths-g1000-b0:
	$(MAKE) --no-print-directory paths $(G1000_B0_CHECKS)

checks-l128:
	$(MAKE) --no-print-directory checks $(L128_CHECKS)

paths-l128:
	$(MAKE) --no-print-directory paths $(L128_CHECKS)

# Worst setup path at SS and hold path at FF through each spare that A1 uses,
# from its last sign-off's database and extraction
A1_PATHS_SIGNOFF ?= build/signoff/rcb_a1
A1_PATHS_PATCH ?= eco/a1/rcb.eco
A1_PATHS_CONSTRAINTS ?= constraints/rcb
A1_PATHS_DIR ?= build/checks_a1/paths_a1
A1_PATHS_SPARES = $(shell sed -n -E 's/^eco_connect ($(SPARE_PREFIX)[a-z0-9_]+) .*/\1/p' $(A1_PATHS_PATCH) | sort -u | paste -sd,)

a1-paths:
	@rm -rf $(A1_PATHS_DIR)
	@mkdir -p $(A1_PATHS_DIR)
	@test -n "$(A1_PATHS_SPARES)" || { echo "FAIL  no spare named in $(A1_PATHS_PATCH)"; exit 1; }
	@for run in max:SS min:FF; do \
	  delay=$${run%%:*}; corner=$${run##*:}; \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ODB=$(A1_PATHS_SIGNOFF)/layout/final.odb \
	    SPEF=$(A1_PATHS_SIGNOFF)/parasitics/$$corner.spef SDC=$(A1_PATHS_CONSTRAINTS)_func.sdc \
	    CORNER=$$corner DELAY=$$delay SPARES=$(A1_PATHS_SPARES) \
	    openroad -no_splash -exit scripts/a1_paths.tcl > $(A1_PATHS_DIR)/$${delay}_$$corner.txt 2>&1 || \
	    { tail -5 $(A1_PATHS_DIR)/$${delay}_$$corner.txt; exit 1; }; \
	  grep -E '^a1 ' $(A1_PATHS_DIR)/$${delay}_$$corner.txt || { echo "FAIL  no path in $(A1_PATHS_DIR)/$${delay}_$$corner.txt"; exit 1; }; \
	done

a1-paths-g1000:
	$(MAKE) --no-print-directory a1-paths A1_PATHS_SIGNOFF=build/signoff/rcb_g1000_a1 \
	  A1_PATHS_PATCH=eco/a1/rcb_g1000.eco A1_PATHS_CONSTRAINTS=constraints/rcb_g1000 \
	  A1_PATHS_DIR=build/checks_g1000_a1/paths_a1

# Whole sign-off of each design's metal-only trial, outside the designs' own:
# the trial's layout is never released
signoff-eco-trial:
	$(MAKE) --no-print-directory eco-trial
	signoff run signoff/rcb_eco_trial.toml --out build/signoff/rcb_eco_trial $(SIGNOFF_FLAGS)

signoff-eco-trial-g1000:
	$(MAKE) --no-print-directory eco-trial-g1000
	signoff run signoff/rcb_g1000_eco_trial.toml --out build/signoff/rcb_g1000_eco_trial $(SIGNOFF_FLAGS)

# The grade's own checks and worst paths, from its last whole sign-off
checks-g1000:
	$(MAKE) --no-print-directory checks $(G1000_CHECKS)

paths-g1000:
	$(MAKE) --no-print-directory paths $(G1000_CHECKS)

# The base layout (release 1.1's, byte for byte) timed at the grade's clock:
# the sign-off's timing checks under the grade's constraints, then the worst
# path of each setup group with its cells, from the sign-off's extraction
READING_DIR = build/checks_g1000/reading
READING_SIGNOFF = build/signoff/g1000_reading

reading-g1000:
	$(MAKE) --no-print-directory finish
	rm -rf $(READING_DIR)
	mkdir -p $(READING_DIR)
	signoff run signoff/rcb_g1000.toml --only timing -D layout=build/flow/results/asap7/rcb/base \
	  --out $(READING_SIGNOFF) > $(READING_DIR)/signoff.log 2>&1 || true
	grep -E '^(PASS|FAIL|SIGNOFF)|^ +fail' $(READING_DIR)/signoff.log
	grep -q '^SIGNOFF' $(READING_DIR)/signoff.log
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ODB=$(READING_SIGNOFF)/layout/final.odb \
	  SPEF=$(READING_SIGNOFF)/parasitics/SS.spef SDC=constraints/rcb_g1000_func.sdc OUT=$(READING_DIR)/setup_func_SS \
	  openroad -no_splash -exit scripts/setup_groups.tcl > $(READING_DIR)/setup_func_SS.log 2>&1
	python3 scripts/path_groups.py $(READING_DIR)/setup_func_SS $(SETUP_GROUPS)
	python3 scripts/path_detail.py $(READING_DIR)/setup_func_SS $(SETUP_GROUPS)

checks:
	@status=0; \
	for check in clock-tree vt-mix scan-shift xcheck; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "CHECKS PASS"; else echo "CHECKS FAIL"; fi; \
	exit $$status

# Clock insertion delay and skew, every mode at every corner
CLOCK_TREE_DIR ?= $(CHECKS_DIR)/clock_tree
SPARE_PREFIX = $(shell sed -n -E 's/^export SPARE_PREFIX = //p' flow/config.mk)
CLOCK_TREE_RUNS = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(mode)-$(corner)))

clock-tree:
	rm -rf $(CLOCK_TREE_DIR)
	mkdir -p $(CLOCK_TREE_DIR)
	@$(MAKE) --no-print-directory -k -j3 $(addprefix clock-tree-,$(CLOCK_TREE_RUNS)); \
	status=$$?; \
	echo "Clock tree of clk, late rising arrivals with the extracted parasitics:"; \
	cat $(CLOCK_TREE_DIR)/summary_*.txt; \
	exit $$status

clock-tree-%:
	@mkdir -p $(CLOCK_TREE_DIR)
	@CORNER=$(lastword $(subst -, ,$*)) MODE=$(firstword $(subst -, ,$*)) \
	SDC="$(CHECKS_CONSTRAINTS)_$(firstword $(subst -, ,$*)).sdc" \
	DEF=$(CHECKS_DEF) SPEF=$(CHECKS_SPEF) OUT=$(CLOCK_TREE_DIR) SPARE_PREFIX=$(SPARE_PREFIX) \
	  openroad -no_splash -exit scripts/clock_tree.tcl > $(CLOCK_TREE_DIR)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status != 0 ]; then \
	  grep -E '^FAIL ' $(CLOCK_TREE_DIR)/$*.log || echo "FAIL  clock_tree  $* ended without a result"; \
	fi; \
	exit $$status

# Threshold-voltage mix
vt-mix:
	@mkdir -p $(CHECKS_DIR)
	@tclsh scripts/vt_mix.tcl $(CHECKS_DEF) $(CHECKS_DIR)/vt_mix.txt

# Worst paths by group on the signed-off layout: setup at SS, hold at FF
PATHS_SIGNOFF ?= build/signoff/rcb
PATHS_DIR ?= $(CHECKS_DIR)/paths
SETUP_GROUPS = adder allocator_to_bank allocator_to_heads data_read tag_read port_input port_output crossing_to_core crossing_to_fabric core
HOLD_CLASSES = sram_input scan port_ingress_input port_ingress_output port_l2_input port_l2_output \
	port_ahb_input port_ahb_output synchronizer core fabric
PATHS_RUN = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ODB=$(PATHS_SIGNOFF)/layout/final.odb

paths:
	rm -rf $(PATHS_DIR)
	mkdir -p $(PATHS_DIR)
	$(PATHS_RUN) SPEF=$(PATHS_SIGNOFF)/parasitics/SS.spef SDC=$(CHECKS_CONSTRAINTS)_func.sdc OUT=$(PATHS_DIR)/setup_func_SS \
	  openroad -no_splash -exit scripts/setup_groups.tcl > $(PATHS_DIR)/setup_func_SS.log 2>&1
	for mode in func shift; do \
	  $(PATHS_RUN) CORNER=FF SPEF=$(PATHS_SIGNOFF)/parasitics/FF.spef SDC=$(CHECKS_CONSTRAINTS)_$$mode.sdc \
	    OUT=$(PATHS_DIR)/hold_$${mode}_FF openroad -no_splash -exit scripts/hold_classes.tcl \
	    > $(PATHS_DIR)/hold_$${mode}_FF.log 2>&1 || exit 1; \
	done
	@echo "Setup at SS, func (ps):"
	@python3 scripts/path_groups.py $(PATHS_DIR)/setup_func_SS $(SETUP_GROUPS)
	@for mode in func shift; do \
	  echo "Hold at FF, $$mode (ps):"; \
	  python3 scripts/path_groups.py $(PATHS_DIR)/hold_$${mode}_FF $(HOLD_CLASSES) || exit 1; \
	done
	$(if $(GATE_ENABLES),@$(MAKE) --no-print-directory gate-enables)

# Clock gates of the register files: enable slack, setup at SS and hold at FF
# in func mode, and the rule that keeps every enable out of the allocator's
# loops. GATE_ENABLES is the number of gates that the layout must have, and
# paths runs this only when it is set.
GATE_ENABLES_DIR ?= $(PATHS_DIR)/gate_enables
GATE_ENABLES_ODB ?= $(PATHS_SIGNOFF)/layout/final.odb

gate-enables:
	@rm -rf $(GATE_ENABLES_DIR)
	@mkdir -p $(GATE_ENABLES_DIR)
	@test -n "$(GATE_ENABLES)" || { echo "FAIL  gate_enables  GATE_ENABLES is not set"; exit 1; }
	@status=0; \
	for run in max:SS min:FF; do \
	  delay=$${run%%:*}; corner=$${run##*:}; log=$(GATE_ENABLES_DIR)/$${delay}_$$corner.log; \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ODB=$(GATE_ENABLES_ODB) SPEF=$(PATHS_SIGNOFF)/parasitics/$$corner.spef \
	    SDC=$(CHECKS_CONSTRAINTS)_func.sdc CORNER=$$corner DELAY=$$delay GATE_ENABLES=$(GATE_ENABLES) \
	    OUT=$(GATE_ENABLES_DIR) openroad -no_splash -exit scripts/gate_enables.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) ' $$log; \
	  grep -q '^PASS  gate_enables ' $$log || { status=1; grep -q '^FAIL  gate_enables ' $$log || \
	    echo "FAIL  gate_enables  $$delay $$corner ended without a result, see $$log"; }; \
	done; \
	echo "Register-file clock gates, enable slack at SS and FF, func (ps):"; \
	python3 scripts/gate_table.py $(GATE_ENABLES_DIR) || status=1; \
	exit $$status

# The gate check on inputs that it must reject, outside CI: one gate more
# than the layout has, a tag read enable moved onto bank 0's grant, a
# register file clocked past its gate, and an enable taken out of timing. Each
# must fail for its own reason.
GATE_CASE_DIR ?= $(CHECKS_DIR)/gate_enables_case
GATE_CASE = $(MAKE) --no-print-directory gate-enables

define expect_gate_failure
	@if $(3) > $(GATE_CASE_DIR)/$(1).log 2>&1; then \
	  echo "FAIL  $(1) was accepted"; exit 1; \
	elif ! grep -qE '$(2)' $(GATE_CASE_DIR)/$(1).log; then \
	  echo "FAIL  $(1) failed for another reason: $$(grep -m1 -E '^FAIL' $(GATE_CASE_DIR)/$(1).log)"; exit 1; \
	else \
	  echo "PASS  $(1) rejected: $$(grep -m1 -E '$(2)' $(GATE_CASE_DIR)/$(1).log)"; \
	fi
endef

GATE_CASE_COUNT = $(shell expr $(GATE_ENABLES) + 1)

gate-enables-case:
	rm -rf $(GATE_CASE_DIR)
	mkdir -p $(GATE_CASE_DIR)
	@test -n "$(GATE_ENABLES)" || { echo "FAIL  gate_enables_case  GATE_ENABLES is not set"; exit 1; }
	$(call expect_gate_failure,gate_count,expected $(GATE_CASE_COUNT)$$,$(GATE_CASE) GATE_ENABLES=$(GATE_CASE_COUNT) GATE_ENABLES_DIR=$(GATE_CASE_DIR)/gate_count)
	for edit in grant bypass; do \
	  EDIT=$$edit ODB=$(PATHS_SIGNOFF)/layout/final.odb OUT=$(GATE_CASE_DIR)/$$edit.odb \
	    openroad -no_splash -exit scripts/gate_enables_case.tcl > $(GATE_CASE_DIR)/$$edit.odb.log 2>&1 || \
	    { tail -5 $(GATE_CASE_DIR)/$$edit.odb.log; exit 1; }; \
	done
	$(call expect_gate_failure,enable_on_grant,^FAIL  loop .*allocator registers,$(GATE_CASE) GATE_ENABLES_ODB=$(GATE_CASE_DIR)/grant.odb GATE_ENABLES_DIR=$(GATE_CASE_DIR)/enable_on_grant)
	$(call expect_gate_failure,file_past_gate,has no clock gate,$(GATE_CASE) GATE_ENABLES_ODB=$(GATE_CASE_DIR)/bypass.odb GATE_ENABLES_DIR=$(GATE_CASE_DIR)/file_past_gate)
	cp $(CHECKS_CONSTRAINTS)_func.sdc $(GATE_CASE_DIR)/untimed_func.sdc
	echo 'set_false_path -to [get_pins {u_bank0.u_tag*u_read_gate.u_icg/ENA}]' >> $(GATE_CASE_DIR)/untimed_func.sdc
	$(call expect_gate_failure,enable_untimed,is unconstrained,$(GATE_CASE) CHECKS_CONSTRAINTS=$(GATE_CASE_DIR)/untimed GATE_ENABLES_DIR=$(GATE_CASE_DIR)/enable_untimed)

# Cell models for gate-level simulation
# The kit ships models of its RVT cells only. The LVT and SLVT cells behave
# alike, so their models are copies under the other names, made at run time.
CELL_MODELS_DIR = $(CHECKS_DIR)/cells
CELL_MODELS_SOURCE = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS ?= macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv

$(CELL_MODELS_DIR)/done:
	rm -rf $(CELL_MODELS_DIR)
	mkdir -p $(CELL_MODELS_DIR)
	for model in $(CELL_MODELS_SOURCE)/asap7sc7p5t_*.v; do \
	  for vt in R L SL; do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(CELL_MODELS_DIR)/$$(basename $$model .v)_$$vt.v || exit 1; \
	  done; \
	done
	touch $@

# Scan shift through every chain of the final netlist
SCAN_DIR ?= $(CHECKS_DIR)/scan_shift

scan-shift: $(CELL_MODELS_DIR)/done
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	@echo "Scan chains traced in the final netlist:"
	@RCB_TOP=$(RCB_TOP) NETLIST=$(CHECKS_NETLIST) CHAINS=$(CHECKS_CHAINS) OUT=$(SCAN_DIR)/chains.txt \
	  openroad -no_splash -exit scripts/scan_chains.tcl > $(SCAN_DIR)/trace.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL) ' $(SCAN_DIR)/trace.log || echo "FAIL  scan_chains ended without a result"; \
	exit $$status
	@echo "Shift simulation, every chain at once:"
	@cd $(SCAN_DIR) && $(CHECK_GATE_SIM) rcb_scan_tb $(abspath $(CELL_MODELS_DIR))/*.v \
	  $(abspath $(CHECKS_NETLIST) $(MACRO_MODELS) $(CHECKS_BENCH)/rcb_scan_tb.sv) +chains=chains.txt > shift.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL) |passed|error' shift.log; \
	grep -q '^16 passed, 0 failed' shift.log && exit $$status || exit 1

# Four-state simulation after reset, on the RTL and on the final netlist
XCHECK_DIR ?= $(CHECKS_DIR)/xcheck
XCHECK_RTL ?= $(RCB_RTL)
XCHECK_RUN = > $(1).log 2>&1; \
	status=$$?; \
	grep -E 'PASS|FAIL|error|data outputs|REQS' $(1).log; \
	grep -q '^PASS  control outputs known' $(1).log && exit $$status || exit 1

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	@mkdir -p $(XCHECK_DIR)
	@echo "Four-state check on the RTL:"
	@cd $(XCHECK_DIR) && $(CHECK_SIM) rcb_xcheck_tb $(abspath $(XCHECK_RTL) sim/cells/ICGx1_ASAP7_75t_L.sv $(MACRO_MODELS) $(CHECKS_BENCH)/rcb_xcheck_tb.sv) \
	  $(call XCHECK_RUN,rtl)

xcheck-netlist: $(CELL_MODELS_DIR)/done
	@mkdir -p $(XCHECK_DIR)
	@echo "Four-state check on the final netlist:"
	@cd $(XCHECK_DIR) && $(CHECK_GATE_SIM) rcb_xcheck_tb $(abspath $(CELL_MODELS_DIR))/*.v \
	  $(abspath $(CHECKS_NETLIST) $(MACRO_MODELS) $(CHECKS_BENCH)/rcb_xcheck_tb.sv) \
	  $(call XCHECK_RUN,netlist)

# Each check on an input that it must reject
FAULTS_DIR = $(CHECKS_DIR)/faults

define expect_failure
	@if $(2) > $(FAULTS_DIR)/$(1).log 2>&1; then \
	  echo "FAIL  $(1) was accepted"; exit 1; \
	else \
	  echo "PASS  $(1) rejected: $$(grep -m1 -E 'FAIL' $(FAULTS_DIR)/$(1).log)"; \
	fi
endef

check-faults:
	rm -rf $(FAULTS_DIR)
	mkdir -p $(FAULTS_DIR)
	sed -E 's/^(\s*- clkbuf_\S+ )BUFx(12|8)_ASAP7_75t_L/\1BUFx2_ASAP7_75t_R/' $(CHECKS_DEF) > $(FAULTS_DIR)/weak_clock_tree.def
	$(call expect_failure,weak_clock_tree,$(MAKE) --no-print-directory clock-tree-func-SS CHECKS_DEF=$(FAULTS_DIR)/weak_clock_tree.def CLOCK_TREE_DIR=$(FAULTS_DIR)/weak_clock_tree)
	$(call expect_failure,clock_tree_no_spef,$(MAKE) --no-print-directory clock-tree-func-SS CHECKS_SPEF=$(FAULTS_DIR)/missing.spef CLOCK_TREE_DIR=$(FAULTS_DIR)/clock_tree_no_spef)
	$(call expect_failure,clock_tree_unextracted,$(MAKE) --no-print-directory clock-tree-func-SS CHECKS_SPEF=tests/cases/clock_tree_unextracted.spef CLOCK_TREE_DIR=$(FAULTS_DIR)/clock_tree_unextracted)
	$(call expect_failure,vt_mix_slvt,tclsh scripts/vt_mix.tcl tests/cases/vt_mix_slvt.def)
	$(call expect_failure,vt_mix_truncated,tclsh scripts/vt_mix.tcl tests/cases/vt_mix_truncated.def)
	mkdir -p $(FAULTS_DIR)/paths_empty
	echo '{"checks": []}' > $(FAULTS_DIR)/paths_empty/adder.json
	$(call expect_failure,paths_empty,python3 scripts/path_groups.py $(FAULTS_DIR)/paths_empty adder)
	$(call expect_failure,paths_missing,python3 scripts/path_groups.py $(FAULTS_DIR)/paths_empty allocator)
	awk '$$1 != 9' $(CHECKS_CHAINS) > $(FAULTS_DIR)/scan_chain_missing.txt
	$(call expect_failure,scan_chain_missing,$(MAKE) --no-print-directory scan-shift CHECKS_CHAINS=$(FAULTS_DIR)/scan_chain_missing.txt SCAN_DIR=$(FAULTS_DIR)/scan_chain_missing)
	awk '/^ *SDFH/ && !done { flop = 1 } flop && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(1\047b0)"); flop = 0; done = 1 } { print }' \
	  $(CHECKS_NETLIST) > $(FAULTS_DIR)/scan_enable_tied.v
	$(call expect_failure,scan_enable_tied,$(MAKE) --no-print-directory scan-shift CHECKS_NETLIST=$(abspath $(FAULTS_DIR))/scan_enable_tied.v SCAN_DIR=$(FAULTS_DIR)/scan_enable_tied)
	rm -rf $(FAULTS_DIR)/rtl
	cp -r rtl $(FAULTS_DIR)/rtl
	patch -s -d $(FAULTS_DIR) -p1 < tests/cases/xcheck_unreset_count.patch
	$(call expect_failure,xcheck_unreset_count,$(MAKE) --no-print-directory xcheck-rtl XCHECK_RTL="$(addprefix $(FAULTS_DIR)/,$(RCB_RTL))" XCHECK_DIR=$(FAULTS_DIR)/xcheck_unreset_count)

gate-enables-case-b0:
	$(MAKE) --no-print-directory gate-enables-case $(B0_CHECKS)
