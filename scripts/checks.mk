# Checks of the routed block beyond those of the sign-off command, for the main Makefile

CHECKS_DIR = build/checks
CHECKS_RESULTS ?= build/flow/results/asap7/rcb/base
CHECKS_DEF ?= $(CHECKS_RESULTS)/6_final.def
CHECKS_SPEF ?= $(CHECKS_RESULTS)/6_final.spef

.PHONY: checks clock-tree vt-mix check-faults

checks:
	@status=0; \
	for check in clock-tree vt-mix; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "CHECKS PASS"; else echo "CHECKS FAIL"; fi; \
	exit $$status

# Clock insertion delay and skew, every mode at every corner
CLOCK_TREE_DIR ?= $(CHECKS_DIR)/clock_tree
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
	SDC="constraints/rcb_$(firstword $(subst -, ,$*)).sdc" \
	DEF=$(CHECKS_DEF) SPEF=$(CHECKS_SPEF) OUT=$(CLOCK_TREE_DIR) \
	  openroad -no_splash -exit scripts/clock_tree.tcl > $(CLOCK_TREE_DIR)/$*.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|info) ' $(CLOCK_TREE_DIR)/$*.log || echo "FAIL  clock_tree  $* ended without a result"; \
	exit $$status

# Threshold-voltage mix
vt-mix:
	@mkdir -p $(CHECKS_DIR)
	@tclsh scripts/vt_mix.tcl $(CHECKS_DEF) $(CHECKS_DIR)/vt_mix.txt

# Each check on an input that it must reject
FAULTS_DIR = $(CHECKS_DIR)/faults

define expect_failure
	@if $(2) > $(FAULTS_DIR)/$(1).log 2>&1; then \
	  echo "FAIL  $(1) was accepted"; exit 1; \
	else \
	  echo "PASS  $(1) rejected: $$(grep -m1 -E '^FAIL' $(FAULTS_DIR)/$(1).log)"; \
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
