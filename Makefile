# rcb: RTL to hand-off views. `make test` is what CI runs.

SHELL := /bin/bash
export TMPDIR ?= /tmp
include tools/tools.mk
include tools/sim_checks.mk
include tools/unit.mk
-include scripts/checks.mk

SIGNOFF = signoff run signoff/rcb.toml
FLOW = $(MAKE) --no-print-directory -f flow/flow.mk
PLACED_DEF = build/flow/results/asap7/rcb/base/3_place.def
FINAL_DEF = build/flow/results/asap7/rcb/base/6_final.def

.PHONY: all test ci model-test handoff slice bench bench-random-start function place route finish equiv-placed early floorplan-check spares model formal

all: finish

# CI: sign-off of the function, the bench from random starts, the flow through global placement,
# equivalence, early sign-off, floorplan targets; for the 1.0 GHz grade, its bench
# (also at 1.002 ns) and its early sign-off on the layout that its flow placed; the unit
# benches on A0, A1, the derivative rcb-l128 and B0, A1's model tests and bench for each design,
# and A1's bench on A0's RTL, where its new checks must fail; for rcb-l128, its model tests, bench
# and bad RTL, its tag-forward proof with its bad inputs, its early sign-off, and its floorplan,
# spare and derate checks with their bad inputs on the layout that its flow placed; for B0, its
# bench and wrong RTLs, its tag-forward proof with its bad inputs, and the base B0's early
# sign-off and floorplan check on the layout that its flow placed
#
# The checks run in eight groups at once, the targets of a group one after another, and no two
# groups write the same folder. The revision copies are made once, before the groups, which are
# told not to make them again (-o): remaking a copy deletes the case files that its model wrote
# there while another group may be reading them. Each group's make takes -j1, so that the layout
# flow's own make never runs its steps at once, even under make -j. A group goes on past a
# failure, and the output of every group is printed whole once all of them have ended.
test: ci

ci:
	@rm -rf build/ci
	@mkdir -p build/ci
	@$(MAKE) --no-print-directory -j1 a1-copy l128-copy b0-copy > build/ci/copies.log 2>&1 || \
	  { cat build/ci/copies.log; echo "CI FAIL: the revision copies"; exit 1; }
	@groups=( \
	  'function' \
	  'place equiv-placed early floorplan-check spares' \
	  'early-g1000 spares-g1000 bench-g1000 bench-g1000-offset' \
	  'early-l128 floorplan-check-l128 spares-l128 derates-l128 l128-check-cases' \
	  'early-b0 floorplan-check-b0 bench-b0 b0-bench-cases' \
	  'bench-l128 model-test-l128 bench-random-start-l128 l128-bench-cases' \
	  'unit model-test-a1 bench-a1 bench-g1000-a1 a1-bench-on-a0' \
	  'model-test bench-random-start formal-l128 formal-l128-case formal-b0-forward formal-b0-forward-case'); \
	for group in "$${groups[@]}"; do \
	  name=$${group%% *}; \
	  ( start=$$(date +%s); \
	    if $(MAKE) --no-print-directory -j1 -k -o a1-copy -o l128-copy -o b0-copy $$group > build/ci/$$name.log 2>&1; then \
	      result=pass; else result=FAIL; fi; \
	    echo "$$result" > build/ci/$$name.result; \
	    echo "$$result  $$group  $$(( $$(date +%s) - start )) s" ) & \
	done; \
	wait; \
	status=0; \
	for group in "$${groups[@]}"; do \
	  name=$${group%% *}; \
	  echo "===== $$group"; \
	  cat build/ci/$$name.log; \
	  grep -qx pass build/ci/$$name.result 2>/dev/null || status=1; \
	done; \
	echo "Groups:"; \
	for group in "$${groups[@]}"; do \
	  echo "  $$(cat build/ci/$${group%% *}.result 2>/dev/null || echo missing)  $$group"; \
	done; \
	if [ $$status = 0 ]; then echo "CI PASS in $$SECONDS s"; else echo "CI FAIL in $$SECONDS s"; fi; \
	exit $$status

model-test:
	python3 model/test_model.py

function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/function

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

# Every bench run in four states from random two-state starts of the block
# (RANDOM_START_SIM), one start for each seed. A run passes when the simulator
# exits 0 (no failed assertion, no $$error) and its last line is BENCH PASS.
RANDOM_START_SEEDS ?= 1 2 3
RANDOM_START_DIR ?= build/bench_random_start
RANDOM_START_MODELS ?= macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv sim/cells/ICGx1_ASAP7_75t_L.sv
RANDOM_START_DESIGN ?= design.json
RANDOM_START_INC ?= tb
RANDOM_START_MODULE ?= rcb

bench-random-start:
	rm -rf $(RANDOM_START_DIR)
	mkdir -p $(RANDOM_START_DIR)
	python3 -c 'import json, sys; d = json.load(open("$(RANDOM_START_DESIGN)")); print("\n".join(d["files"] + sys.argv[1:] + d["bench"]["files"]))' \
	  $(RANDOM_START_MODELS) > $(RANDOM_START_DIR)/files.f
	python3 -c 'import json; print("\n".join(json.load(open("$(RANDOM_START_DESIGN)"))["bench"]["plusargs"]))' > $(RANDOM_START_DIR)/runs
	@period=$$(python3 -c 'import json; print(json.load(open("$(RANDOM_START_DESIGN)"))["clocks"][0]["period_ns"])'); \
	runs=0; failed=0; \
	for seed in $(RANDOM_START_SEEDS); do \
	  while read -r run; do \
	    runs=$$((runs + 1)); \
	    log=$(RANDOM_START_DIR)/seed$$seed.$$(echo "$$run" | sed -E 's/^\+test=//; s/[^a-z0-9_]+/_/g').log; \
	    $(call RANDOM_START_SIM,$$seed,$(RANDOM_START_MODULE)) -f $(RANDOM_START_DIR)/files.f -I$(RANDOM_START_INC) --top rcb_tb $$run +period_ns=$$period > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status = 0 ] && [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
	      echo "pass  seed $$seed  $$run"; \
	    else \
	      echo "FAIL  seed $$seed  $$run  (exit $$status, $$log)"; \
	      grep -E -A1 'ERROR|FAIL|[Ee]rror' $$log | grep -v '^--' | head -8 | sed 's/^/      /'; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done < $(RANDOM_START_DIR)/runs; \
	done; \
	if [ $$failed = 0 ]; then \
	  echo "RANDOM START PASS: $$runs runs from seeds $(RANDOM_START_SEEDS)"; \
	else \
	  echo "RANDOM START FAIL: $$failed of $$runs runs from seeds $(RANDOM_START_SEEDS)"; \
	  exit 1; \
	fi

place: synth
	$(FLOW) place

route: synth
	$(FLOW) route

finish: synth
	$(FLOW) finish

handoff: finish
	$(FLOW) handoff

# Trial integration of the hand-off views in a cluster slice, outside CI
slice: handoff
	$(MAKE) --no-print-directory -f slice/slice.mk slice

equiv-placed: place
	$(MAKE) --no-print-directory equiv EQ_NETLIST=build/flow/results/asap7/rcb/base/3_place.v

early: place
	$(SIGNOFF) --early $(PLACED_DEF) --out build/signoff/early

floorplan-check: place
	$(FLOW) check

# The frozen outline and pins of release 1.2: the reference is written from
# that release's final layout, built from its own checkout, and the base's
# sign-off must reject a final layout with one pin moved by one M5 track
FROZEN_RELEASE = 713c498
FROZEN_RELEASE_DIR = build/release_1_2
FROZEN_REFERENCE = signoff/frozen/rcb_release_1_2.def
FROZEN_CASE = build/cases/frozen_pin_moved

.PHONY: frozen-reference frozen-pin-case
frozen-reference:
	rm -rf $(FROZEN_RELEASE_DIR)
	mkdir -p $(FROZEN_RELEASE_DIR)
	git archive $(FROZEN_RELEASE) | tar -x -C $(FROZEN_RELEASE_DIR)
	$(MAKE) --no-print-directory -C $(FROZEN_RELEASE_DIR) finish > $(FROZEN_RELEASE_DIR)/finish.log 2>&1 || \
	  { tail -20 $(FROZEN_RELEASE_DIR)/finish.log; exit 1; }
	python3 scripts/frozen_reference.py $(FROZEN_RELEASE_DIR)/$(FINAL_DEF) $(FROZEN_REFERENCE) \
	  "Release 1.2 of rcb ($(FROZEN_RELEASE)), final layout" fakeregfile_128x64 fakeregfile_64x64

frozen-pin-case: finish
	rm -rf $(FROZEN_CASE)
	mkdir -p $(FROZEN_CASE)
	python3 tests/cases/frozen/move_pin.py $(FINAL_DEF) $(FROZEN_CASE)/6_final.def 'ingress0_data[0]' 0.144
	$(SIGNOFF) --only frozen -D layout=$(FROZEN_CASE) --out build/signoff/frozen_pin_case > $(FROZEN_CASE)/signoff.log 2>&1; \
	if grep -E '^ +fail pins' $(FROZEN_CASE)/signoff.log; then \
	  echo "PASS  the base's sign-off rejects a moved pin"; \
	else \
	  echo "FAIL  a moved pin was not rejected at frozen pins ($(FROZEN_CASE)/signoff.log)"; exit 1; \
	fi

# Trial of a metal-only change on each design's routed layout, in a layout
# of its own (eco_base, eco_g1000) that is never released
ECO_BASE = $(FLOW) eco ECO_START=base FLOW_VARIANT=eco_base
ECO_G1000 = $(G1000_FLOW) eco ECO_START=g1000 FLOW_VARIANT=eco_g1000

.PHONY: eco-trial eco-trial-g1000
eco-trial: finish
	$(ECO_BASE) ECO_PATCH=eco/rcb_trial.eco

eco-trial-g1000: finish-g1000
	$(ECO_G1000) ECO_PATCH=eco/rcb_g1000_trial.eco

# Metal revision A1. The RTL, bench and model changes are patches in eco/a1
# that are applied to a copy in build/a1; rtl/ and tb/ stay as released, so
# that the flow still builds A0. Only files whose content changed are written.
A1_COPY = build/a1
A1_PATCHES = $(sort $(wildcard eco/a1/*.patch))
SIGNOFF_A1 = signoff run signoff/rcb_a1.toml
SIGNOFF_G1000_A1 = signoff run signoff/rcb_g1000_a1.toml

.PHONY: a1-copy bench-a1 bench-g1000-a1 a1 a1-g1000 handoff-a1 handoff-g1000-a1 slice-a1 slice-g1000-a1
a1-copy:
	python3 scripts/patched_copy.py --out $(A1_COPY) $(A1_PATCHES)

# A1's layouts: each design's routed A0 layout rewired on spare cells by its
# netlist patch, in a layout of its own (a1_base, a1_g1000)
A1_BASE = $(FLOW) ECO_START=base FLOW_VARIANT=a1_base ECO_PATCH=eco/a1/rcb.eco
A1_G1000 = $(G1000_FLOW) ECO_START=g1000 FLOW_VARIANT=a1_g1000 ECO_PATCH=eco/a1/rcb_g1000.eco
FLOW_RESULTS_BASE = build/flow/results/asap7/rcb/base
A1_BASE_RESULTS = build/flow/results/asap7/rcb/a1_base
A1_G1000_RESULTS = build/flow/results/asap7/rcb/a1_g1000

a1: finish
	$(A1_BASE) eco

a1-g1000: finish-g1000
	$(A1_G1000) eco

# A1's views. The LEF and the pin order must equal A0's byte for byte, and
# no base layer of the GDS may differ from A0's.
A1_HANDOFF = build/handoff_a1
A1_G1000_HANDOFF = build/handoff_g1000_a1
GDS_LAYERS = $(PYTHON_EXE) scripts/gds_layers.py --top rcb
PYTHON_EXE ?= python3

handoff-a1: a1 handoff
	$(A1_BASE) handoff HANDOFF=$(CURDIR)/$(A1_HANDOFF) HANDOFF_CHECK=$(CURDIR)/build/handoff_check_a1 \
	  SIGNOFF_REPORT=$(CURDIR)/build/signoff/rcb_a1/report.json SPARE_MAP_DESIGN=rcb-a1
	$(A1_BASE) handoff-check-cases HANDOFF=$(CURDIR)/$(A1_HANDOFF) HANDOFF_CHECK=$(CURDIR)/build/handoff_check_a1 \
	  SIGNOFF_REPORT=$(CURDIR)/build/signoff/rcb_a1/report.json SPARE_MAP_DESIGN=rcb-a1
	cmp build/handoff/rcb.lef $(A1_HANDOFF)/rcb.lef && echo "PASS  A1's LEF is A0's byte for byte"
	cmp build/handoff/rcb_pins.txt $(A1_HANDOFF)/rcb_pins.txt && echo "PASS  A1's pin order is A0's"
	$(GDS_LAYERS) --start build/handoff/rcb.gds --revised $(A1_HANDOFF)/rcb.gds --out $(A1_HANDOFF)/rcb_gds_layers.txt

handoff-g1000-a1: a1-g1000 handoff-g1000
	$(A1_G1000) handoff HANDOFF=$(CURDIR)/$(A1_G1000_HANDOFF) HANDOFF_CHECK=$(CURDIR)/build/handoff_check_g1000_a1 \
	  SIGNOFF_REPORT=$(CURDIR)/build/signoff/rcb_g1000_a1/report.json SPARE_MAP_DESIGN=rcb-g1000-a1
	$(A1_G1000) handoff-check-cases HANDOFF=$(CURDIR)/$(A1_G1000_HANDOFF) HANDOFF_CHECK=$(CURDIR)/build/handoff_check_g1000_a1 \
	  SIGNOFF_REPORT=$(CURDIR)/build/signoff/rcb_g1000_a1/report.json SPARE_MAP_DESIGN=rcb-g1000-a1
	cmp build/handoff_g1000/rcb.lef $(A1_G1000_HANDOFF)/rcb.lef && echo "PASS  A1's LEF is A0's byte for byte"
	cmp build/handoff_g1000/rcb_pins.txt $(A1_G1000_HANDOFF)/rcb_pins.txt && echo "PASS  A1's pin order is A0's"
	$(GDS_LAYERS) --start build/handoff_g1000/rcb.gds --revised $(A1_G1000_HANDOFF)/rcb.gds \
	  --out $(A1_G1000_HANDOFF)/rcb_gds_layers.txt

# Trial slices of A1's views, outside CI
slice-a1: handoff-a1
	$(MAKE) --no-print-directory -f slice/slice.mk slice HANDOFF=$(CURDIR)/$(A1_HANDOFF) \
	  REFERENCE=$(CURDIR)/$(A1_HANDOFF) SLICE_BUILD=$(CURDIR)/build/slice_a1 \
	  CASES=$(CURDIR)/build/slice_cases_a1 SLICE_DESIGN=rcb-a1

slice-g1000-a1: handoff-g1000-a1
	$(MAKE) --no-print-directory -f slice/slice.mk slice HANDOFF=$(CURDIR)/$(A1_G1000_HANDOFF) \
	  REFERENCE=$(CURDIR)/$(A1_G1000_HANDOFF) SLICE_BUILD=$(CURDIR)/build/slice_g1000_a1 \
	  SLICE_CONSTRAINTS=$(CURDIR)/slice/constraints/rcb_slice_g1000 CASES=$(CURDIR)/build/slice_cases_g1000_a1 \
	  SLICE_DESIGN=rcb-g1000-a1 BLOCK_CONSTRAINTS=$(CURDIR)/constraints/rcb_g1000

bench-a1: a1-copy
	$(SIGNOFF_A1) --only lock,design,bench --out build/signoff/bench_a1

bench-g1000-a1: a1-copy
	$(SIGNOFF_G1000_A1) --only lock,design,bench --out build/signoff/bench_g1000_a1

# A1's bench on A0's RTL. The new checks must fail there, each
# with its own message, and nothing else may fail. The bench reports a miss
# in its log and not in the simulator's exit code.
A1_ON_A0_COPY = build/a1_bench_on_a0
A1_ON_A0_PATCHES = eco/a1/tb.patch
A1_ON_A0_EXPECTED = \
  'flush_phases|walk after a core reset: ingress closed for 206 cycles, 207 expected' \
  'flush_credits|one credit held: ingress closed for 206 cycles, 208 expected' \
  'flush_credits|three credits held: L2 still holds 1 request(s) of this link at the flush acknowledge' \
  'flush_credits|lines behind held credits: ingress closed for 210 cycles, 254 expected' \
  'flush_credits|flush with 2 credits held at a core reset: flush done with 2 request(s) held in L2' \
  'flush_credits|first flush after a core reset with 4 credits held: ingress closed for 206 cycles, 244 expected'
A1_ON_A0_KNOWN = ingress closed for 2[0-9][0-9] cycles, [0-9]+ expected|L2 still holds [0-9]+ request|L2 still had [0-9]+ slot\(s\) to free|flush done with [0-9]+ request\(s\) held in L2

.PHONY: a1-bench-on-a0
a1-bench-on-a0:
	python3 scripts/patched_copy.py --out $(A1_ON_A0_COPY) $(A1_ON_A0_PATCHES)
	python3 -c 'import json, sys; d = json.load(open("$(A1_ON_A0_COPY)/design.json")); print("\n".join(d["files"] + sys.argv[1:] + d["bench"]["files"]))' \
	  $(RANDOM_START_MODELS) > $(A1_ON_A0_COPY)/files.f
	@period=$$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'); \
	failed=0; \
	for run in flush_phases flush_credits; do \
	  log=$(A1_ON_A0_COPY)/$$run.log; \
	  $(BENCH_SIM) -f $(A1_ON_A0_COPY)/files.f -I$(A1_ON_A0_COPY)/tb --top rcb_tb +test=$$run +period_ns=$$period > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH FAIL" ]; then \
	    echo "FAIL  $$run did not end in BENCH FAIL ($$log)"; failed=1; \
	  fi; \
	  if grep 'BENCH ERROR' $$log | grep -v -E '$(A1_ON_A0_KNOWN)'; then \
	    echo "FAIL  $$run has errors other than the A1 checks ($$log)"; failed=1; \
	  fi; \
	done; \
	for expected in $(A1_ON_A0_EXPECTED); do \
	  run=$${expected%%|*}; text=$${expected#*|}; \
	  if grep -F -q "$$text" $(A1_ON_A0_COPY)/$$run.log; then echo "PASS  $$run fails on A0: $$text"; \
	  else echo "FAIL  $$run did not report: $$text"; failed=1; fi; \
	done; \
	if [ $$failed = 0 ]; then echo "A1 BENCH ON A0 PASS: the new checks fail on A0's RTL"; \
	else echo "A1 BENCH ON A0 FAIL"; exit 1; fi

# A cell moved by the metal-only stage must fail the GDS layer check with base
# layers named, outside CI
GDS_CASE_RESULTS = build/flow/results/asap7/rcb/eco_case_moved

.PHONY: gds-layers-case
gds-layers-case: finish
	$(ECO_BASE) FLOW_VARIANT=eco_case_moved ECO_PATCH=tests/cases/eco/moved_cell.eco > build/cases/eco_moved_cell.log 2>&1 || \
	  { tail -5 build/cases/eco_moved_cell.log; exit 1; }
	@mkdir -p build/gds_layers
	@$(GDS_LAYERS) --start $(FLOW_RESULTS_BASE)/6_final.gds --revised $(GDS_CASE_RESULTS)/6_final.gds \
	  --out build/gds_layers/moved_cell.txt > build/gds_layers/moved_cell.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -E '^GDS LAYERS FAIL: base layers differ: [0-9]+/[0-9]+ ' build/gds_layers/moved_cell.txt; then \
	  echo "PASS  moved_cell rejected on base layers"; \
	else \
	  echo "FAIL  moved_cell not rejected on base layers (exit $$status, build/gds_layers/moved_cell.log)"; exit 1; \
	fi

# Protocol models of A1, and A0's message model with only A1's new check,
# which must fail it because A0's flush does not wait for the credits.
# Outside CI, as make model.
MODEL_A1 = $(CURDIR)/build/model_a1
MODEL_A1_CASE = tests/cases/a1/queue_at_flush_done.patch

.PHONY: model-a1 model-a1-case model-test-a1
model-a1: a1-copy
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) -C $(A1_COPY)/model model BUILD=$(MODEL_A1)

model-a1-case:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	python3 scripts/patched_copy.py --out build/model_a1/case/copy $(MODEL_A1_CASE)
	$(MAKE) -C build/model_a1/case/copy/model $(MODEL_A1)/case/messages BUILD=$(MODEL_A1)/case
	! timeout 300 $(MODEL_A1)/case/messages > $(MODEL_A1)/case/messages.log 2>&1
	grep "Assertion failed: .*flush done while L2 still holds a request of this link" $(MODEL_A1)/case/messages.log

# The reference model's tests on the A1 copy. Its case files are written
# again there and must equal the committed ones.
model-test-a1: a1-copy
	python3 $(A1_COPY)/model/make_cases.py
	for file in fp32_add.hex ports_stimulus.hex ports_grants.hex ports_l2.hex; do \
	  cmp $(A1_COPY)/tests/cases/$$file tests/cases/$$file || exit 1; \
	done
	python3 $(A1_COPY)/model/test_model.py

# Bad inputs of A1's equivalence on the base layout, outside CI: one literal
# changed in the patch, and credits[2] alone in place of the three-bit
# compare. The A1 sign-off's equivalence must reject each.
A1_CASES = one_literal credits2_only

.PHONY: a1-equiv-cases
a1-equiv-cases: a1 synth-a1
	@mkdir -p build/cases/a1; status=0; \
	for case in $(A1_CASES); do \
	  $(FLOW) ECO_START=base FLOW_VARIANT=a1_case_$$case ECO_PATCH=tests/cases/a1/$$case.eco eco \
	    > build/cases/a1/$$case.log 2>&1 || { echo "FAIL  $$case: the stage stopped (build/cases/a1/$$case.log)"; status=1; continue; }; \
	  $(SIGNOFF_A1) --only equiv -D layout=build/flow/results/asap7/rcb/a1_case_$$case \
	    --out build/signoff/a1_case_$$case > build/cases/a1/$$case.signoff.log 2>&1; \
	  if grep -q '^FAIL  equiv' build/cases/a1/$$case.signoff.log; then \
	    echo "PASS  $$case rejected: $$(grep -m1 -E '^ +fail' build/cases/a1/$$case.signoff.log | sed 's/^ *//')"; \
	  else \
	    echo "FAIL  $$case was not rejected by equivalence (build/cases/a1/$$case.signoff.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# Bad inputs of the metal-only change on the base layout: a lifted input
# left floating must stop the stage, and a moved cell must fail the trial
# sign-off's frozen check at base_layers
ECO_CASES = build/cases/eco

.PHONY: eco-cases
eco-cases: finish
	mkdir -p $(ECO_CASES)
	@if $(ECO_BASE) FLOW_VARIANT=eco_case_floating ECO_PATCH=tests/cases/eco/floating_input.eco \
	    > $(ECO_CASES)/floating_input.log 2>&1; then \
	  echo "FAIL  a floating input was routed"; exit 1; fi; \
	grep '^ECO FAIL: lifted inputs left floating' $(ECO_CASES)/floating_input.log && \
	  echo "PASS  floating_input rejected by the stage"
	$(ECO_BASE) FLOW_VARIANT=eco_case_moved ECO_PATCH=tests/cases/eco/moved_cell.eco > $(ECO_CASES)/moved_cell.log 2>&1
	signoff run signoff/rcb_eco_trial.toml --only frozen -D layout=build/flow/results/asap7/rcb/eco_case_moved \
	  --out build/signoff/eco_case_moved > $(ECO_CASES)/moved_cell_signoff.log 2>&1; \
	if grep -E '^ +fail base_layers' $(ECO_CASES)/moved_cell_signoff.log; then \
	  echo "PASS  moved_cell rejected at frozen base_layers"; \
	else \
	  echo "FAIL  moved_cell was not rejected at frozen base_layers ($(ECO_CASES)/moved_cell_signoff.log)"; exit 1; \
	fi

# Spare cells on the placed layout, and the check's bad inputs
spares: place
	$(FLOW) spares-placed
	$(FLOW) spare-cases

# Protocol models, outside CI
model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) -C model model

# Formal check of the adder's outputs with an all-ones exponent, outside CI
formal:
	mkdir -p build/formal
	sby -f tb/formal/rcb_fp32_add_nan.sby -d build/formal/rcb_fp32_add_nan

# Proof on the derivative rcb-l128 that S1 holds the tag of S0 whenever the two stages of a bank
# hold one index, with the allocator and both banks in the model (abc pdr), and its covers. Only
# a PASS of both counts. The bad inputs are the banks loaded from free inputs and grant rule 2
# without S0, and each must fail the assertion with a trace. Both run in CI.
FORMAL_L128 = build/formal_l128
FORMAL_L128_SBY = tb/formal/rcb_l128_tag_forward.sby
FORMAL_L128_BAD = 'copy|free_load|free_load' 'case|prove|rule2_without_s0'

.PHONY: formal-l128 formal-l128-case
formal-l128:
	python3 scripts/patched_copy.py --out $(FORMAL_L128)/copy $(A1_PATCHES) $(L128_PATCHES)
	@for task in prove cover; do \
	  rm -rf $(FORMAL_L128)/$$task; \
	  (cd $(FORMAL_L128)/copy && sby -f $(FORMAL_L128_SBY) -d ../$$task $$task > /dev/null); \
	  status=$$?; \
	  grep -E 'summary: (Elapsed clock|engine|  reached|  unreached)|DONE' $(FORMAL_L128)/$$task/logfile.txt | sed 's/^SBY *[0-9:]* //'; \
	  if [ $$status != 0 ] || ! grep -q '^PASS ' $(FORMAL_L128)/$$task/status; then \
	    echo "FORMAL L128 FAIL: $$task (exit $$status, $(FORMAL_L128)/$$task/logfile.txt)"; exit 1; \
	  fi; \
	done
	@grep -q 'summary: engine_0 (abc pdr) returned PASS' $(FORMAL_L128)/prove/logfile.txt || \
	  { echo "FORMAL L128 FAIL: the proof did not come from abc pdr"; exit 1; }
	@echo "FORMAL L128 PASS: s1_tag_is_s0_tag proved in both banks, every cover reached"

formal-l128-case:
	python3 scripts/patched_copy.py --out $(FORMAL_L128)/copy $(A1_PATCHES) $(L128_PATCHES)
	python3 scripts/patched_copy.py --out $(FORMAL_L128)/case $(A1_PATCHES) $(L128_PATCHES) \
	  $(FORMAL_L128)/copy/tb/formal/rule2_without_s0.patch
	@failed=0; \
	for entry in $(FORMAL_L128_BAD); do \
	  tree=$${entry%%|*}; rest=$${entry#*|}; task=$${rest%%|*}; name=$${rest#*|}; out=$(FORMAL_L128)/$$name; \
	  rm -rf $$out; \
	  (cd $(FORMAL_L128)/$$tree && sby -f $(FORMAL_L128_SBY) -d ../$$name $$task > /dev/null); \
	  if grep -q '^FAIL ' $$out/status && grep -q 'failed assertion .*s1_tag_is_s0_tag' $$out/logfile.txt \
	     && [ -s $$out/engine_0/trace.vcd ]; then \
	    echo "PASS  $$name fails the proof: $$(grep -m1 'failed assertion' $$out/logfile.txt | sed 's/.*failed assertion //')"; \
	  else \
	    echo "FAIL  $$name did not fail the proof with a trace ($$out/logfile.txt)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Proof on stepping B0 that S1 holds the tag of S0 whenever the two stages of a bank hold one
# index, with the allocator and both banks in the model (abc pdr), and its covers. Only a PASS of
# both counts. The bad inputs are the banks loaded from free inputs and grant rule 2 without S0,
# and each must fail the assertion with a trace.
FORMAL_B0_FORWARD = build/formal_b0_forward
FORMAL_B0_FORWARD_SBY = tb/formal/rcb_b0_tag_forward.sby
FORMAL_B0_FORWARD_BAD = 'copy|free_load|free_load' 'case|prove|rule2_without_s0'

.PHONY: formal-b0-forward formal-b0-forward-case
formal-b0-forward:
	python3 scripts/patched_copy.py --out $(FORMAL_B0_FORWARD)/copy $(A1_PATCHES) $(B0_PATCHES)
	@for task in prove cover; do \
	  rm -rf $(FORMAL_B0_FORWARD)/$$task; \
	  (cd $(FORMAL_B0_FORWARD)/copy && sby -f $(FORMAL_B0_FORWARD_SBY) -d ../$$task $$task > /dev/null); \
	  status=$$?; \
	  grep -E 'summary: (Elapsed clock|engine|  reached|  unreached)|DONE' $(FORMAL_B0_FORWARD)/$$task/logfile.txt | sed 's/^SBY *[0-9:]* //'; \
	  if [ $$status != 0 ] || ! grep -q '^PASS ' $(FORMAL_B0_FORWARD)/$$task/status; then \
	    echo "FORMAL B0 FORWARD FAIL: $$task (exit $$status, $(FORMAL_B0_FORWARD)/$$task/logfile.txt)"; exit 1; \
	  fi; \
	done
	@grep -q 'summary: engine_0 (abc pdr) returned PASS' $(FORMAL_B0_FORWARD)/prove/logfile.txt || \
	  { echo "FORMAL B0 FORWARD FAIL: the proof did not come from abc pdr"; exit 1; }
	@echo "FORMAL B0 FORWARD PASS: s1_tag_is_s0_tag proved in both banks, every cover reached"

formal-b0-forward-case:
	python3 scripts/patched_copy.py --out $(FORMAL_B0_FORWARD)/copy $(A1_PATCHES) $(B0_PATCHES)
	python3 scripts/patched_copy.py --out $(FORMAL_B0_FORWARD)/case $(A1_PATCHES) $(B0_PATCHES) \
	  $(FORMAL_B0_FORWARD)/copy/tb/formal/rule2_without_s0.patch
	@failed=0; \
	for entry in $(FORMAL_B0_FORWARD_BAD); do \
	  tree=$${entry%%|*}; rest=$${entry#*|}; task=$${rest%%|*}; name=$${rest#*|}; out=$(FORMAL_B0_FORWARD)/$$name; \
	  rm -rf $$out; \
	  (cd $(FORMAL_B0_FORWARD)/$$tree && sby -f $(FORMAL_B0_FORWARD_SBY) -d ../$$name $$task > /dev/null); \
	  if grep -q '^FAIL ' $$out/status && grep -q 'failed assertion .*s1_tag_is_s0_tag' $$out/logfile.txt \
	     && [ -s $$out/engine_0/trace.vcd ]; then \
	    echo "PASS  $$name fails the proof: $$(grep -m1 'failed assertion' $$out/logfile.txt | sed 's/.*failed assertion //')"; \
	  else \
	    echo "FAIL  $$name did not fail the proof with a trace ($$out/logfile.txt)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# The 1.0 GHz grade rcb-g1000: the same RTL and bench, its own synthesis,
# layout (build/flow/results/asap7/rcb/g1000), hand-off and sign-off
G1000_FLOW = $(FLOW) FLOW_VARIANT=g1000 NETLIST=$(CURDIR)/build/synth_g1000/rcb.v \
	CONSTRAINTS=$(CURDIR)/constraints/rcb_g1000 FLOW_CONFIG=$(CURDIR)/flow/config_g1000.mk \
	HANDOFF=$(CURDIR)/build/handoff_g1000 HANDOFF_CHECK=$(CURDIR)/build/handoff_check_g1000 \
	SIGNOFF_REPORT=$(CURDIR)/build/signoff/rcb_g1000/report.json
SIGNOFF_G1000 = signoff run signoff/rcb_g1000.toml
G1000_PLACED_DEF = build/flow/results/asap7/rcb/g1000/3_place.def

.PHONY: place-g1000 route-g1000 finish-g1000 handoff-g1000 picture-g1000 slice-g1000 early-g1000 spares-g1000 bench-g1000 bench-g1000-offset g1000-period-case studies-g1000

place-g1000: synth-g1000
	$(G1000_FLOW) place

route-g1000: synth-g1000
	$(G1000_FLOW) route

finish-g1000: synth-g1000
	$(G1000_FLOW) finish

# The grade's views, then their pins against the base's: every PIN section of
# the LEF and the pin order file must be equal, and the comparison must reject
# a moved pin and a swapped pin order
PIN_CASES = build/handoff_g1000_cases
COMPARE_PINS = python3 scripts/compare_pins.py

handoff-g1000: finish-g1000 handoff
	$(G1000_FLOW) handoff
	$(G1000_FLOW) handoff-check-cases
	$(COMPARE_PINS) --lef build/handoff/rcb.lef build/handoff_g1000/rcb.lef \
	  --pins build/handoff/rcb_pins.txt build/handoff_g1000/rcb_pins.txt
	python3 tests/cases/g1000/pin_faults.py build/handoff $(PIN_CASES)
	@if $(COMPARE_PINS) --lef build/handoff/rcb.lef $(PIN_CASES)/pin_moved.lef \
	    --pins build/handoff/rcb_pins.txt build/handoff_g1000/rcb_pins.txt > $(PIN_CASES)/pin_moved.log; then \
	  echo "FAIL  a moved pin was accepted"; exit 1; fi; \
	grep -q '^FAIL  lef pins .*ingress0_data\[0\]' $(PIN_CASES)/pin_moved.log && \
	  echo "PASS  pin_moved rejected: $$(grep '^FAIL' $(PIN_CASES)/pin_moved.log)"
	@if $(COMPARE_PINS) --lef build/handoff/rcb.lef build/handoff_g1000/rcb.lef \
	    --pins build/handoff/rcb_pins.txt $(PIN_CASES)/pins_swapped.txt > $(PIN_CASES)/pins_swapped.log; then \
	  echo "FAIL  a swapped pin order was accepted"; exit 1; fi; \
	grep -q '^FAIL  pin order' $(PIN_CASES)/pins_swapped.log && \
	  echo "PASS  pins_swapped rejected: $$(grep '^FAIL' $(PIN_CASES)/pins_swapped.log)"

# The grade's layout with its clock nets, for the documents
picture-g1000: finish-g1000
	$(G1000_FLOW) picture

# Trial slice of the grade's views, its core clock at 1.0 GHz, outside CI
slice-g1000: handoff-g1000
	$(MAKE) --no-print-directory -f slice/slice.mk slice HANDOFF=$(CURDIR)/build/handoff_g1000 \
	  REFERENCE=$(CURDIR)/build/handoff_g1000 SLICE_BUILD=$(CURDIR)/build/slice_g1000 \
	  SLICE_CONSTRAINTS=$(CURDIR)/slice/constraints/rcb_slice_g1000 CASES=$(CURDIR)/build/slice_cases_g1000 \
	  SLICE_DESIGN=rcb-g1000 BLOCK_CONSTRAINTS=$(CURDIR)/constraints/rcb_g1000

spares-g1000: place-g1000
	$(G1000_FLOW) spares-placed

# Final layouts with their spare cells marked, for the documents
.PHONY: pictures-spares
pictures-spares: finish finish-g1000
	$(FLOW) picture-spares
	$(G1000_FLOW) picture-spares

# The grade's constraints and taps on its own placed layout, and its bench
early-g1000: place-g1000
	$(SIGNOFF_G1000) --early $(G1000_PLACED_DEF) --out build/signoff/early_g1000

bench-g1000:
	$(SIGNOFF_G1000) --only lock,design,bench --out build/signoff/bench_g1000

# The grade's crossing runs at 1.002 ns: the runs of the [[extra_bench]] of
# signoff/rcb_g1000.toml, which sign-off's bench check doesn't run. A run
# passes when the simulator exits 0, its last line is BENCH PASS and it ran
# the core clock at 1.002 ns.
OFFSET_DIR = build/bench_g1000_offset
OFFSET_PERIOD = 1.002
OFFSET_RUNS_FILE = $(OFFSET_DIR)/runs

bench-g1000-offset:
	rm -rf $(OFFSET_DIR)
	mkdir -p $(OFFSET_DIR)
	python3 -c 'import json; d = json.load(open("design_g1000.json")); print("\n".join(d["files"] + "$(RANDOM_START_MODELS)".split() + d["bench"]["files"]))' \
	  > $(OFFSET_DIR)/files.f
	if [ -n "$(OFFSET_RUNS)" ]; then echo "$(OFFSET_RUNS)" > $(OFFSET_RUNS_FILE); else \
	  python3 -c 'import tomllib; print("\n".join(tomllib.load(open("signoff/rcb_g1000.toml", "rb"))["extra_bench"][0]["plusargs"]))' \
	    > $(OFFSET_RUNS_FILE); fi
	@runs=0; failed=0; \
	while read -r run; do \
	  runs=$$((runs + 1)); \
	  log=$(OFFSET_DIR)/$$(echo "$$run" | sed -E 's/\+period_ns=[0-9.]+ //; s/^\+test=//; s/[^a-z0-9_]+/_/g').log; \
	  $(BENCH_SIM) -f $(OFFSET_DIR)/files.f -Itb --top rcb_tb $$run > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status = 0 ] && [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && \
	     grep -q "clk period $(OFFSET_PERIOD) ns" $$log; then \
	    echo "pass  $$run"; \
	  else \
	    echo "FAIL  $$run  (exit $$status, $$log)"; \
	    grep -E -A1 'ERROR|FAIL|[Ee]rror|clk period' $$log | grep -v '^--' | head -8 | sed 's/^/      /'; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(OFFSET_RUNS_FILE); \
	if [ $$runs = 0 ]; then echo "OFFSET BENCH FAIL: no run"; exit 1; fi; \
	if [ $$failed = 0 ]; then echo "OFFSET BENCH PASS: $$runs runs at $(OFFSET_PERIOD) ns"; \
	else echo "OFFSET BENCH FAIL: $$failed of $$runs runs"; exit 1; fi

# The grade's period goal must reject constraints with a 1.05 ns core clock
# (tests/cases/g1000), at the goal's own item; outside CI
PERIOD_CASE_LOG = build/signoff/g1000_period_case.log

g1000-period-case: finish-g1000
	$(SIGNOFF_G1000) --only slack,goals -D func_sdc=tests/cases/g1000/rcb_func_1050.sdc \
	  --out build/signoff/g1000_period_case > $(PERIOD_CASE_LOG) 2>&1; \
	if grep -E '^ +fail period_ns: 1.05 ' $(PERIOD_CASE_LOG); then \
	  echo "PASS  the period goal rejects a 1.05 ns core clock"; \
	else \
	  echo "FAIL  the period goal did not reject a 1.05 ns core clock ($(PERIOD_CASE_LOG))"; exit 1; \
	fi

# Studies of the grade beside the base, outside CI: power with the leakage at
# SS for both designs (their sign-off takes TT), and the grade's static IR drop
# with the register files' power scaled to 1.0 GHz (an estimate)
STUDIES = rcb_power_ss:power rcb_g1000_power_ss:power rcb_g1000_ir_scaled:ir

studies-g1000: finish finish-g1000
	@status=0; \
	for study in $(STUDIES); do \
	  name=$${study%%:*}; check=$${study##*:}; \
	  signoff run signoff/study/$$name.toml --only $$check --out build/signoff/study_$$name \
	    > build/signoff/study_$$name.log 2>&1; \
	  grep -E '^(PASS|FAIL|ERROR)  |^figures' build/signoff/study_$$name.log | sed "s/^/$$name: /"; \
	  grep -q "^PASS  $$check " build/signoff/study_$$name.log || status=1; \
	done; \
	exit $$status

# The derivative rcb-l128: 128 lines per bank in twelve register files. Its
# RTL, bench, models and unit benches are A1's copy with the patch series of
# derivatives/l128 on top, in build/l128, with the case files that its model
# writes there; rtl/ and tb/ stay as released. Its
# layout is the flow's variant l128, with its own netlist, outline,
# constraints and views (flow/flow.mk).
L128_COPY = build/l128
L128_PATCHES = $(sort $(wildcard derivatives/l128/*.patch))
SIGNOFF_L128 = signoff run signoff/rcb_l128.toml
L128_FLOW = $(FLOW) FLOW_VARIANT=l128
L128_RESULTS = build/flow/results/asap7/rcb/l128

.PHONY: l128-copy l128-bench-cases bench-random-start-l128 bench-l128 function-l128 model-test-l128 model-l128 outline-l128 place-l128 route-l128 finish-l128 \
	handoff-l128 picture-l128 early-l128 floorplan-check-l128 spares-l128 equiv-placed-l128

l128-copy:
	python3 scripts/patched_copy.py --out $(L128_COPY) $(A1_PATCHES) $(L128_PATCHES)
	python3 $(L128_COPY)/model/make_cases.py

bench-l128: l128-copy
	$(SIGNOFF_L128) --only lock,design,bench --out build/signoff/bench_l128

# The derivative's bench runs from random two-state starts, as bench-random-start
bench-random-start-l128: l128-copy
	$(MAKE) --no-print-directory bench-random-start RANDOM_START_DESIGN=$(L128_COPY)/design.json \
	  RANDOM_START_INC=$(L128_COPY)/tb RANDOM_START_MODULE=rcb_l128 RANDOM_START_DIR=build/bench_random_start_l128 \
	  RANDOM_START_MODELS='$(L128_COPY)/macros/fakeregfile_128x64.sv $(L128_COPY)/macros/fakeregfile_64x64.sv sim/cells/ICGx1_ASAP7_75t_L.sv'

function-l128: l128-copy
	$(SIGNOFF_L128) --only lock,design,bench,mutants,coverage --out build/signoff/function_l128

# Bad derivative RTL, which the bench must reject: the forward compare on
# index bits 5:0 alone, the data read select taken from the beat's S1
# index, a tag initialization that resumes at its index after a core reset,
# and a flush walk that goes on through a core reset. Each case is the copy
# with one more patch; it passes when a run ends in BENCH FAIL with the
# message given, and at least one run fails. Lines of tag 3B00 are those
# that the walk check makes valid before its resets.
L128_BAD_RTL = \
  'forward_index6|hotline|flushed line' \
  'select_by_s1|workload|BENCH ERROR' \
  'init_resumes|core_reset|before a whole initialization' \
  'walk_survives_reset|core_reset|unexpected request to line 003b00'
L128_BAD_DIR = build/l128_bad_rtl

l128-bench-cases:
	@failed=0; \
	for entry in $(L128_BAD_RTL); do \
	  case=$${entry%%|*}; rest=$${entry#*|}; run=$${rest%%|*}; text=$${rest#*|}; copy=$(L128_BAD_DIR)/$$case; \
	  python3 scripts/patched_copy.py --out $$copy $(A1_PATCHES) $(L128_PATCHES) tests/cases/l128/$$case.patch > /dev/null || exit 1; \
	  python3 $$copy/model/make_cases.py > /dev/null || exit 1; \
	  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + sys.argv[2:] + d["bench"]["files"]))' \
	    $$copy/design.json $$copy/macros/fakeregfile_128x64.sv $$copy/macros/fakeregfile_64x64.sv sim/cells/ICGx1_ASAP7_75t_L.sv > $$copy/files.f; \
	  log=$$copy/$$run.log; \
	  $(BENCH_SIM) -f $$copy/files.f -I$$copy/tb --top rcb_tb +test=$$run +cases=$$copy/tests/cases +period_ns=1.176 > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH FAIL" ] && grep -q -F "$$text" $$log; then \
	    echo "PASS  $$case rejected by $$run: $$(grep -m1 -F "$$text" $$log | cut -c1-120)"; \
	  else \
	    echo "FAIL  $$case was not rejected by $$run with '$$text' ($$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# The reference model's tests on the derivative's copy
model-test-l128: l128-copy
	python3 $(L128_COPY)/model/test_model.py

# Protocol models of the derivative, outside CI, as make model
model-l128: l128-copy
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) -C $(L128_COPY)/model model BUILD=$(CURDIR)/build/model_l128

# The message model with both banks on lines i and i+64, outside CI. It runs
# on four threads for up to 30 minutes in 4 GB.
.PHONY: model-l128-full
model-l128-full: l128-copy
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) -C $(L128_COPY)/model full BUILD=$(CURDIR)/build/model_l128

# Wrong pipeline models of the derivative, each of which must fail at the
# size given with the message given, outside CI: the read select loaded only
# when S0 holds a beat, a tag initialization that writes one file, a flush
# walk that starts during the initialization, and an initialization that a
# core reset resumes
L128_MODEL_CASES = \
  'select_loaded_by_s0|bank_pipeline_two_files|walk read the tag word of another line' \
  'model_init_one_file|bank_pipeline_two_files|beat granted before both tag files were initialized' \
  'model_walk_during_init|bank_pipeline|tag word read before its initialization' \
  'model_init_resumes|bank_pipeline_two_words|beat granted before both tag files were initialized'

.PHONY: model-l128-case
model-l128-case:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	@failed=0; \
	for entry in $(L128_MODEL_CASES); do \
	  case=$${entry%%|*}; rest=$${entry#*|}; size=$${rest%%|*}; text=$${rest#*|}; dir=build/model_l128/case/$$case; \
	  python3 scripts/patched_copy.py --out $$dir/copy $(A1_PATCHES) $(L128_PATCHES) tests/cases/l128/$$case.patch > /dev/null || exit 1; \
	  $(MAKE) --no-print-directory -C $$dir/copy/model $(CURDIR)/$$dir/$$size BUILD=$(CURDIR)/$$dir > $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; exit 1; }; \
	  if timeout 300 $$dir/$$size > $$dir/$$size.log 2>&1; then \
	    echo "FAIL  $$case passes $$size"; failed=1; \
	  elif grep -q "Assertion failed: .*$$text" $$dir/$$size.log; then \
	    echo "PASS  $$case fails $$size: $$(grep -m1 'Assertion failed' $$dir/$$size.log | sed 's/.*: //'), $$(grep -m1 'states,' $$dir/$$size.log | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "FAIL  $$case does not fail $$size with '$$text' ($$dir/$$size.log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Outline, once at the derivative's RTL freeze
outline-l128: synth-l128
	$(L128_FLOW) outline

place-l128: synth-l128
	$(L128_FLOW) place

route-l128: synth-l128
	$(L128_FLOW) route

finish-l128: synth-l128
	$(L128_FLOW) finish

handoff-l128: finish-l128
	$(L128_FLOW) handoff

# The derivative's views against the hand-off check's bad inputs, and the
# figures of its section of the integration notes, outside CI
.PHONY: handoff-check-cases-l128 handoff-figures-l128 slice-l128
handoff-check-cases-l128: handoff-l128
	$(L128_FLOW) handoff-check-cases

handoff-figures-l128: handoff-l128
	$(L128_FLOW) handoff-figures

# Trial slice of the derivative's views in a larger die of its own, outside CI
slice-l128: handoff-l128
	$(MAKE) --no-print-directory -f slice/slice.mk slice RCB_TOP=rcb_l128 SLICE_CONFIG=$(CURDIR)/slice/config_l128.mk \
	  HANDOFF=$(CURDIR)/build/handoff_l128 REFERENCE=$(CURDIR)/build/handoff_l128 SLICE_BUILD=$(CURDIR)/build/slice_l128 \
	  CASES=$(CURDIR)/build/slice_cases_l128 SLICE_DESIGN=rcb-l128 NORTH_AREA='36 122 45 128' \
	  BLOCK_CONSTRAINTS=$(CURDIR)/constraints/rcb_l128

picture-l128: finish-l128
	$(L128_FLOW) picture

early-l128: place-l128
	$(SIGNOFF_L128) --early $(L128_RESULTS)/3_place.def --out build/signoff/early_l128

floorplan-check-l128: place-l128
	$(L128_FLOW) check

spares-l128: place-l128
	$(L128_FLOW) spares-placed

# The derivative's placed layout against its own figures: the register-file
# derate in both modes (twelve files), the grid's static drop before routing,
# and the bad inputs of the floorplan, spare and derate checks
.PHONY: derates-l128 ir-estimate-l128 l128-check-cases
derates-l128: place-l128
	$(L128_FLOW) derates REGISTER_FILES=12

ir-estimate-l128: place-l128
	$(L128_FLOW) ir-estimate

l128-check-cases: place-l128
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 tests/cases/l128/run_cases.sh $(L128_RESULTS)

# A0, A1 and B0 of both designs and the derivative built in clean clones of
# release 1.6 and of this commit, side by side, compared file by file at every
# stage (GDS apart from the dates that it records), outside CI
REBUILD_DIR = build/rebuild
# Release 1.7; this release changes only B0's two layouts
REBUILD_RELEASE = bf55a74
REBUILD_CHANGED = b0 g1000_b0

.PHONY: rebuild-compare
rebuild-compare:
	rm -rf $(REBUILD_DIR)
	@for tree in release:$(REBUILD_RELEASE) current:$$(git rev-parse HEAD); do \
	  name=$${tree%%:*}; commit=$${tree#*:}; \
	  git clone -q $(CURDIR) $(REBUILD_DIR)/$$name && git -C $(REBUILD_DIR)/$$name checkout -q $$commit || exit 1; \
	  echo "$$name: $$commit"; \
	  ( $(MAKE) --no-print-directory -C $(REBUILD_DIR)/$$name a1 a1-g1000 finish-l128 finish-b0 finish-g1000-b0 \
	      > $(REBUILD_DIR)/$$name.log 2>&1; echo $$? > $(REBUILD_DIR)/$$name.status ) & \
	done; \
	wait; \
	for name in release current; do \
	  grep -qx 0 $(REBUILD_DIR)/$$name.status || { echo "FAIL  the $$name build"; tail -20 $(REBUILD_DIR)/$$name.log; exit 1; }; \
	done
	python3 scripts/compare_builds.py --reference $(REBUILD_DIR)/release/build/flow/results/asap7/rcb \
	  --rebuilt $(REBUILD_DIR)/current/build/flow/results/asap7/rcb base g1000 a1_base a1_g1000 l128 \
	  --changed $(REBUILD_CHANGED)

# Stepping B0 of both designs: the register files clocked per port, and A1's
# function in the RTL. Its RTL, bench, models and unit benches are A1's copy
# with the patch series of steppings/b0 on top, in build/b0; rtl/ and tb/
# stay as released. Its layouts are the flow's variants b0 and g1000_b0, on
# each design's constraints, outline, pins, grid and spare plan.
B0_COPY = build/b0
B0_PATCHES = $(sort $(wildcard steppings/b0/*.patch))
SIGNOFF_B0 = signoff run signoff/rcb_b0.toml
SIGNOFF_G1000_B0 = signoff run signoff/rcb_g1000_b0.toml
B0_FLOW = $(FLOW) FLOW_VARIANT=b0
G1000_B0_FLOW = $(FLOW) FLOW_VARIANT=g1000_b0
B0_RESULTS = build/flow/results/asap7/rcb/b0
G1000_B0_RESULTS = build/flow/results/asap7/rcb/g1000_b0

.PHONY: b0-copy bench-b0 bench-g1000-b0 function-b0 place-b0 route-b0 finish-b0 handoff-b0 picture-b0 early-b0 floorplan-check-b0 \
	place-g1000-b0 route-g1000-b0 finish-g1000-b0 handoff-g1000-b0 picture-g1000-b0

b0-copy:
	python3 scripts/patched_copy.py --out $(B0_COPY) $(A1_PATCHES) $(B0_PATCHES)

bench-b0: b0-copy
	$(SIGNOFF_B0) --only lock,design,bench --out build/signoff/bench_b0

bench-g1000-b0: b0-copy
	$(SIGNOFF_G1000_B0) --only lock,design,bench --out build/signoff/bench_g1000_b0

function-b0: b0-copy
	$(SIGNOFF_B0) --only lock,design,bench,mutants,coverage --out build/signoff/function_b0

place-b0: synth-b0
	$(B0_FLOW) place

route-b0: synth-b0
	$(B0_FLOW) route

finish-b0: synth-b0
	$(B0_FLOW) finish

picture-b0: finish-b0
	$(B0_FLOW) picture

early-b0: place-b0
	$(SIGNOFF_B0) --early $(B0_RESULTS)/3_place.def --out build/signoff/early_b0

floorplan-check-b0: place-b0
	$(B0_FLOW) check

place-g1000-b0: synth-g1000-b0
	$(G1000_B0_FLOW) place

route-g1000-b0: synth-g1000-b0
	$(G1000_B0_FLOW) route

finish-g1000-b0: synth-g1000-b0
	$(G1000_B0_FLOW) finish

picture-g1000-b0: finish-g1000-b0
	$(G1000_B0_FLOW) picture

# B0's views. The LEF and the pin order must equal A0's byte for byte.
B0_HANDOFF = build/handoff_b0
G1000_B0_HANDOFF = build/handoff_g1000_b0

.PHONY: handoff-check-cases-b0 handoff-check-cases-g1000-b0 handoff-figures-b0 slice-b0 slice-g1000-b0 spares-b0
handoff-b0: finish-b0 handoff
	$(B0_FLOW) handoff
	cmp build/handoff/rcb.lef $(B0_HANDOFF)/rcb.lef && echo "PASS  B0's LEF is A0's byte for byte"
	cmp build/handoff/rcb_pins.txt $(B0_HANDOFF)/rcb_pins.txt && echo "PASS  B0's pin order is A0's"

handoff-g1000-b0: finish-g1000-b0 handoff-g1000
	$(G1000_B0_FLOW) handoff
	cmp build/handoff_g1000/rcb.lef $(G1000_B0_HANDOFF)/rcb.lef && echo "PASS  B0's LEF is A0's byte for byte"
	cmp build/handoff_g1000/rcb_pins.txt $(G1000_B0_HANDOFF)/rcb_pins.txt && echo "PASS  B0's pin order is A0's"

# B0's views against the hand-off check's bad inputs, and the figures of its
# section of the integration notes, outside CI
handoff-check-cases-b0: handoff-b0
	$(B0_FLOW) handoff-check-cases

handoff-check-cases-g1000-b0: handoff-g1000-b0
	$(G1000_B0_FLOW) handoff-check-cases

handoff-figures-b0: handoff-b0
	$(B0_FLOW) handoff-figures

# Trial slice of the base B0's views, outside CI
slice-b0: handoff-b0
	$(MAKE) --no-print-directory -f slice/slice.mk slice HANDOFF=$(CURDIR)/$(B0_HANDOFF) \
	  REFERENCE=$(CURDIR)/$(B0_HANDOFF) SLICE_BUILD=$(CURDIR)/build/slice_b0 \
	  CASES=$(CURDIR)/build/slice_cases_b0 SLICE_DESIGN=rcb-b0

# Trial slice of the grade B0's views, its core clock at 1.0 GHz, outside CI
slice-g1000-b0: handoff-g1000-b0
	$(MAKE) --no-print-directory -f slice/slice.mk slice HANDOFF=$(CURDIR)/$(G1000_B0_HANDOFF) \
	  REFERENCE=$(CURDIR)/$(G1000_B0_HANDOFF) SLICE_BUILD=$(CURDIR)/build/slice_g1000_b0 \
	  SLICE_CONSTRAINTS=$(CURDIR)/slice/constraints/rcb_slice_g1000 CASES=$(CURDIR)/build/slice_cases_g1000_b0 \
	  SLICE_DESIGN=rcb-g1000-b0 BLOCK_CONSTRAINTS=$(CURDIR)/constraints/rcb_g1000

# The models against flat timing at B0's boundary ports, stage by stage, in
# each B0 slice: the ports that read more than 0.5 ps optimistic in release
# 1.7's slices (runs/ record 034)
SLICE_TRACE_B0 = l2_req_data[4] l2_credit ahb_hrdata[2] ahb_hrdata[1] l2_req_data[58]
SLICE_TRACE_G1000_B0 = l2_req_data[107] l2_req_data[250] l2_req_data[4] l2_req_addr[7] l2_credit \
	l2_req_data[142] ahb_hrdata[2] l2_req_mask[5] l2_req_data[124] ahb_hrdata[1] l2_req_addr[12]

.PHONY: slice-trace-b0 slice-trace-g1000-b0
slice-trace-b0:
	$(MAKE) --no-print-directory -f slice/slice.mk trace HANDOFF=$(CURDIR)/$(B0_HANDOFF) \
	  SLICE_BUILD=$(CURDIR)/build/slice_b0 BLOCK_DEF=$(CURDIR)/$(B0_RESULTS)/6_final.def \
	  TRACE_PORTS='$(SLICE_TRACE_B0)'

slice-trace-g1000-b0:
	$(MAKE) --no-print-directory -f slice/slice.mk trace HANDOFF=$(CURDIR)/$(G1000_B0_HANDOFF) \
	  SLICE_BUILD=$(CURDIR)/build/slice_g1000_b0 SLICE_CONSTRAINTS=$(CURDIR)/slice/constraints/rcb_slice_g1000 \
	  BLOCK_DEF=$(CURDIR)/$(G1000_B0_RESULTS)/6_final.def TRACE_PORTS='$(SLICE_TRACE_G1000_B0)'

spares-b0: place-b0
	$(B0_FLOW) spares-placed

# Bad B0 RTL, which the bench must reject: the data files' write clock
# enabled a cycle late, a data read clock without the flush walk's reads,
# and a tag write clock without the tag initialization. Each case is B0's
# copy with one more patch from tests/cases/b0, and passes when its run ends
# in BENCH FAIL with the message given.
B0_BAD_RTL = \
  'data_write_late|workload|request to line 0000808a' \
  'walk_read_unclocked|flush|flushed line 00088880' \
  'tag_init_unclocked|core_reset|unknown control output'
B0_BAD_DIR = build/b0_bad_rtl

.PHONY: b0-bench-cases
b0-bench-cases:
	@failed=0; \
	for entry in $(B0_BAD_RTL); do \
	  case=$${entry%%|*}; rest=$${entry#*|}; run=$${rest%%|*}; text=$${rest#*|}; copy=$(B0_BAD_DIR)/$$case; \
	  python3 scripts/patched_copy.py --out $$copy $(A1_PATCHES) $(B0_PATCHES) tests/cases/b0/$$case.patch > /dev/null || exit 1; \
	  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + sys.argv[2:] + d["bench"]["files"]))' \
	    $$copy/design.json $$copy/macros/fakeregfile_128x64.sv $$copy/macros/fakeregfile_64x64.sv sim/cells/ICGx1_ASAP7_75t_L.sv > $$copy/files.f; \
	  log=$$copy/$$run.log; \
	  $(BENCH_SIM) -f $$copy/files.f -I$$copy/tb --top rcb_tb +test=$$run +period_ns=1.176 > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH FAIL" ] && grep -q -F "$$text" $$log; then \
	    echo "PASS  $$case rejected by $$run: $$(grep -m1 -F "$$text" $$log | cut -c1-120)"; \
	  else \
	    echo "FAIL  $$case was not rejected by $$run with '$$text' ($$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Proof on stepping B0 that credits_home in the EMPTY phase, once settled, leaves both line
# buffers and the drain empty (design review A1-6), with the whole core in the model (abc pdr):
# once with L2 held to its credits and once with the credit input free. Only a PASS of both
# proofs and of the covers counts. The bad input judges every cycle of EMPTY, settled or not, and
# must fail the assertion with a trace.
FORMAL_B0 = build/formal_b0
FORMAL_B0_SBY = tb/formal/rcb_b0_flush_empty.sby

.PHONY: formal-b0 formal-b0-case
formal-b0:
	python3 scripts/patched_copy.py --out $(FORMAL_B0)/copy $(A1_PATCHES) $(B0_PATCHES)
	@for task in prove free_credit cover; do \
	  rm -rf $(FORMAL_B0)/$$task; \
	  (cd $(FORMAL_B0)/copy && sby -f $(FORMAL_B0_SBY) -d ../$$task $$task > /dev/null); \
	  status=$$?; \
	  grep -E 'summary: (Elapsed clock|engine|  reached|  unreached)|DONE' $(FORMAL_B0)/$$task/logfile.txt | sed 's/^SBY *[0-9:]* //' | awk '!seen[$$0]++'; \
	  if [ $$status != 0 ] || ! grep -q '^PASS ' $(FORMAL_B0)/$$task/status; then \
	    echo "FORMAL B0 FAIL: $$task (exit $$status, $(FORMAL_B0)/$$task/logfile.txt)"; exit 1; \
	  fi; \
	done
	@for task in prove free_credit; do \
	  grep -q 'summary: engine_0 (abc pdr) returned PASS' $(FORMAL_B0)/$$task/logfile.txt || \
	    { echo "FORMAL B0 FAIL: the $$task proof did not come from abc pdr"; exit 1; }; \
	done
	@echo "FORMAL B0 PASS: credits_home_means_empty proved with and without the credit rule, every cover reached"

formal-b0-case:
	python3 scripts/patched_copy.py --out $(FORMAL_B0)/copy $(A1_PATCHES) $(B0_PATCHES)
	@rm -rf $(FORMAL_B0)/unsettled
	@(cd $(FORMAL_B0)/copy && sby -f $(FORMAL_B0_SBY) -d ../unsettled unsettled > /dev/null); \
	out=$(FORMAL_B0)/unsettled; \
	grep -E 'summary: (Elapsed clock|engine|counterexample|  failed)' $$out/logfile.txt | sed 's/^SBY *[0-9:]* //'; \
	if grep -q '^FAIL ' $$out/status && grep -q 'failed assertion .*credits_home_means_empty' $$out/logfile.txt \
	   && [ -s $$out/engine_0/trace.vcd ]; then \
	  echo "PASS  unsettled fails the proof: $$(grep -m1 'failed assertion' $$out/logfile.txt | sed 's/.*failed assertion //')"; \
	else \
	  echo "FAIL  unsettled did not fail the proof with a trace ($$out/logfile.txt)"; exit 1; \
	fi
