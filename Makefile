# rcb: RTL to hand-off views. `make test` is what CI runs.

SHELL := /bin/bash
export TMPDIR ?= /tmp
include tools/tools.mk
-include scripts/checks.mk

SIGNOFF = signoff run signoff/rcb.toml
FLOW = $(MAKE) --no-print-directory -f flow/flow.mk
PLACED_DEF = build/flow/results/asap7/rcb/base/3_place.def
FINAL_DEF = build/flow/results/asap7/rcb/base/6_final.def

.PHONY: all test ci model-test handoff bench function place route finish equiv-placed early floorplan-check model formal

all: finish

# CI: sign-off of the function, the flow through global placement, equivalence, early sign-off, floorplan targets
test: ci

ci: model-test function place equiv-placed early floorplan-check

model-test:
	python3 model/test_model.py

function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/function

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

place: synth
	$(FLOW) place

route: synth
	$(FLOW) route

finish: synth
	$(FLOW) finish

handoff: finish
	$(FLOW) handoff

equiv-placed: place
	$(MAKE) --no-print-directory equiv EQ_NETLIST=build/flow/results/asap7/rcb/base/3_place.v

early: place
	$(SIGNOFF) --early $(PLACED_DEF) --out build/signoff/early

floorplan-check: place
	$(FLOW) check

# Protocol models, outside CI
model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) -C model model

# Formal check of the adder's outputs with an all-ones exponent, outside CI
formal:
	mkdir -p build/formal
	sby -f tb/formal/rcb_fp32_add_nan.sby -d build/formal/rcb_fp32_add_nan
