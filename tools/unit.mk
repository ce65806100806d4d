# Unit benches of tb/unit on A0, on the A1 copy, on the rcb-l128 copy and on the B0 copy, for the main Makefile

UNIT_DIR = build/unit
UNIT_MISSES = tests/unit_misses.txt
UNIT_TIMEOUT = 300
UNIT_SIM = timeout $(UNIT_TIMEOUT) $(SIM) --timescale 1ns/1ps
UNIT_MODELS = sim/cells/ICGx1_ASAP7_75t_L.sv
UNIT_MEMORIES = fakeregfile_128x64.sv fakeregfile_64x64.sv

# The control bench draws its clock ratio from the seed, so it gets the most seeds
UNIT_CONTROL_SEEDS = $(shell seq 1 100)
UNIT_DRAIN_SEEDS = $(shell seq 1 20)
UNIT_BANK_SEEDS = 1 2 3
UNIT_LANES = 4 2
UNIT_FRONT_TESTS = random lockout hotline otherhalf crowd
UNIT_FRONT_TESTS_l128 = $(UNIT_FRONT_TESTS) twins
UNIT_BENCHES = control drain bank fp32_add front

# The derivative's copy is made by the main Makefile's l128-copy. Another copy can be passed in
# with L128_COPY=FOLDER and L128_COPY_TARGET= (empty, so that no copy is made).
L128_COPY ?= build/l128
L128_COPY_TARGET ?= l128-copy
L128_PATCHES ?= $(sort $(wildcard derivatives/l128/*.patch))

# B0's copy is made by the main Makefile's b0-copy, and can be passed in the same way. Its bank runs
# take the bench's own register-file models, whose read word goes unknown after a cycle without an
# rclk edge, since B0 gates each port's clock and the macro's model would hold its last word.
B0_COPY ?= build/b0
B0_COPY_TARGET ?= b0-copy
B0_PATCHES ?= $(sort $(wildcard steppings/b0/*.patch))
UNIT_BANK_MEMORIES_b0 = $$benches/bank

# Runs of one revision: $(call unit_runs,FOLDER,REVISION,RTL,BENCHES,MACROS). Each run adds a
# line to FOLDER/results: revision, bench/run, pass or FAIL, log. A run passes when the simulator
# exits 0 and the log holds the bench's closing line with no failure. The register-file models
# come from the revision's own macros, because a revision may patch them, and those of the bank
# runs from UNIT_BANK_MEMORIES_REVISION where it is set.
define unit_runs
out=$(UNIT_DIR)/$(1); rtl=$(3); benches=$(4); macros=$(5); \
rm -rf $$out; mkdir -p $$out; \
run() { \
  bench=$$1; name=$$2; shift 2; \
  mkdir -p $$out/$$bench; log=$$out/$$bench/$$name.log; \
  $(UNIT_SIM) "$$@" > $$log 2>&1; status=$$?; \
  case $$bench in \
    bank|front) closing='^PASS$$' ;; \
    *) closing="^$$bench: (.*, )?[0-9]+ passed, 0 failed$$" ;; \
  esac; \
  if [ $$status = 0 ] && grep -Eq "$$closing" $$log; then result=pass; else result=FAIL; fi; \
  echo "$(2) $$bench/$$name $$result $$log" >> $$out/results; \
}; \
touch $$out/results; \
\
for seed in $(UNIT_CONTROL_SEEDS); do \
  run control seed$$seed --seed $$seed $$rtl/rcb_pkg.sv $$rtl/rcb_sync.sv $$rtl/rcb_clock_gate.sv $(UNIT_MODELS) \
    $$rtl/rcb_core_control.sv $$rtl/rcb_ahb_slave.sv $$benches/back/rcb_control_tb.sv --top rcb_control_tb; \
done; \
\
for seed in $(UNIT_DRAIN_SEEDS); do \
  run drain seed$$seed --seed $$seed $$rtl/rcb_pkg.sv $$rtl/rcb_clock_gate.sv $(UNIT_MODELS) $$rtl/rcb_drain.sv \
    $$benches/back/rcb_drain_tb.sv --top rcb_drain_tb; \
done; \
\
for lanes in $(UNIT_LANES); do \
  for seed in $(UNIT_BANK_SEEDS); do \
    run bank lanes$${lanes}_seed$$seed --seed $$seed $$rtl/rcb_pkg.sv $$rtl/rcb_clock_gate.sv $(UNIT_MODELS) \
      $(addprefix $(or $(UNIT_BANK_MEMORIES_$(2)),$$macros)/,$(UNIT_MEMORIES)) $$rtl/rcb_sram_data.sv $$rtl/rcb_sram_tag.sv $$rtl/rcb_fp32_add.sv $$rtl/rcb_line_buffer.sv \
      $$rtl/rcb_bank.sv $$benches/bank/rcb_bank_tb.sv --top rcb_bank_tb -G ADDER_LANES=$$lanes +seed=$$seed; \
  done; \
done; \
\
run fp32_add seed1 --seed 1 $$rtl/rcb_fp32_add.sv $$benches/fp32_add/rcb_fp32_add_tb.sv --top rcb_fp32_add_tb \
  +vectors=$$benches/fp32_add/fp32_add_vectors.txt; \
\
sed -e "s|^rtl/|$$rtl/|" -e "s|^tb/unit/|$$benches/|" $$benches/front/files.f > $$out/front_files.f; \
for lanes in $(UNIT_LANES); do \
  for test in $(or $(UNIT_FRONT_TESTS_$(2)),$(UNIT_FRONT_TESTS)); do \
    run front lanes$${lanes}_$$test --seed 1 -f $$out/front_files.f --top rcb_front_tb -G ADDER_LANES=$$lanes +test=$$test; \
  done; \
done; \
\
for bench in $(UNIT_BENCHES); do \
  runs=$$(grep -c " $$bench/" $$out/results); \
  failed=$$(awk -v bench=$$bench 'index($$2, bench "/") == 1 && $$3 == "FAIL" {print $$2, $$4}' $$out/results | \
    while read -r name log; do \
      if grep -Eq "^$(2) $$name( |$$)" $(UNIT_MISSES); then echo "$$log (listed)"; else echo "$$log"; fi; \
    done | paste -sd ' '); \
  noun=runs; [ $$runs = 1 ] && noun=run; \
  if [ $$runs = 0 ]; then \
    echo "$(2) $$bench/none FAIL -" >> $$out/results; \
    printf 'FAIL  %-5s %-9s no run\n' $(1) $$bench; \
  elif [ -z "$$failed" ]; then \
    printf 'pass  %-5s %-9s %3d %s\n' $(1) $$bench $$runs $$noun; \
  else \
    printf 'FAIL  %-5s %-9s %3d %s  %s\n' $(1) $$bench $$runs $$noun "$$failed"; \
  fi; \
done
endef

# Verdict over folders: $(call unit_verdict,FOLDERS,REVISIONS). The failing runs must be exactly
# the listed misses of those revisions; a listed run that passes or never ran fails it too.
define unit_verdict
results="$(foreach folder,$(1),$(UNIT_DIR)/$(folder)/results)"; \
[ -f $(UNIT_MISSES) ] || { echo "UNIT FAIL: no $(UNIT_MISSES)"; exit 1; }; \
cat $$results > /dev/null || { echo "UNIT FAIL: results missing"; exit 1; }; \
runs=$$(cat $$results | wc -l); \
failed=$$(awk '$$3 == "FAIL" {print $$1, $$2}' $$results | sort -u); \
listed=$$(grep -Ev '^[[:space:]]*(#|$$)' $(UNIT_MISSES) | awk '{print $$1, $$2}' | \
  grep -E "^($$(echo $(2) | tr ' ' '|')) " | sort -u); \
unexpected=$$(comm -23 <(echo "$$failed" | grep .) <(echo "$$listed" | grep .) | paste -sd ','); \
missing=$$(comm -13 <(echo "$$failed" | grep .) <(echo "$$listed" | grep .) | paste -sd ','); \
count=$$(echo "$$failed" | grep -c .); \
if [ $$runs -gt 0 ] && [ -z "$$unexpected" ] && [ -z "$$missing" ]; then \
  echo "UNIT PASS: $$runs runs on $(strip $(2)) in $$SECONDS s, $$count failed, each listed in $(UNIT_MISSES)"; \
else \
  echo "UNIT FAIL: $$runs runs on $(strip $(2)) in $$SECONDS s; unexpected failures: $${unexpected:-none}; listed misses that did not fail: $${missing:-none}"; \
  exit 1; \
fi
endef

.PHONY: unit unit-case
unit: a1-copy $(L128_COPY_TARGET) $(B0_COPY_TARGET)
	@$(call unit_runs,a0,a0,rtl,tb/unit,macros); \
	$(call unit_runs,a1,a1,$(A1_COPY)/rtl,$(A1_COPY)/tb/unit,$(A1_COPY)/macros); \
	$(call unit_runs,l128,l128,$(L128_COPY)/rtl,$(L128_COPY)/tb/unit,$(L128_COPY)/macros); \
	$(call unit_runs,b0,b0,$(B0_COPY)/rtl,$(B0_COPY)/tb/unit,$(B0_COPY)/macros); \
	$(call unit_verdict,a0 a1 l128 b0,a0 a1 l128 b0)

# Bad input, outside CI: A0 with the drain's empty blind to its egress register, run as A0 through
# the same runs and verdict. It passes only when the verdict fails, and every failure that is
# not a listed miss of A0 is a run of the drain bench.
UNIT_CASE_COPY = $(UNIT_DIR)/case_copy
UNIT_CASE_FAULT = tests/cases/unit/drain_empty_egress.patch

unit-case:
	rm -rf $(UNIT_CASE_COPY)
	python3 scripts/patched_copy.py --out $(UNIT_CASE_COPY) $(UNIT_CASE_FAULT)
	@$(call unit_runs,case,a0,$(UNIT_CASE_COPY)/rtl,$(UNIT_CASE_COPY)/tb/unit,$(UNIT_CASE_COPY)/macros); \
	if ($(call unit_verdict,case,a0)) > $(UNIT_DIR)/case/verdict.log; then \
	  cat $(UNIT_DIR)/case/verdict.log; echo "FAIL  the drain fault passed the unit benches"; exit 1; \
	fi; \
	cat $(UNIT_DIR)/case/verdict.log; \
	benches=$$(sed -n 's/.*unexpected failures: \([^;]*\);.*/\1/p' $(UNIT_DIR)/case/verdict.log | tr ',' '\n' | \
	  awk '{split($$2, part, "/"); print part[1]}' | sort -u | paste -sd ' '); \
	if [ "$$benches" = drain ]; then \
	  echo "PASS  the drain fault is caught by the drain bench: $$(grep -m1 '^FAIL at' $(UNIT_DIR)/case/drain/seed1.log)"; \
	else \
	  echo "FAIL  the drain fault failed the benches $$benches, not the drain bench alone"; exit 1; \
	fi

# Bad inputs of the derivative, outside CI: the data read select taken from the beat's S1 index,
# which moves only when S0 holds a beat, and the forward compares on index bits 5:0 alone. Each is
# run as l128 through the same runs and verdict, and passes only when the verdict fails and every
# failure that is not a listed miss of l128 is a run of the bank bench.
UNIT_CASE_L128_FAULTS = select_by_s1 forward_index6

.PHONY: unit-case-l128
unit-case-l128: $(addprefix unit-case-l128-,$(UNIT_CASE_L128_FAULTS))

unit-case-l128-%:
	rm -rf $(UNIT_DIR)/l128_$*_copy
	python3 scripts/patched_copy.py --out $(UNIT_DIR)/l128_$*_copy $(A1_PATCHES) $(L128_PATCHES) tests/cases/l128/$*.patch
	@copy=$(UNIT_DIR)/l128_$*_copy; \
	$(call unit_runs,l128_$*,l128,$$copy/rtl,$$copy/tb/unit,$$copy/macros); \
	if ($(call unit_verdict,l128_$*,l128)) > $(UNIT_DIR)/l128_$*/verdict.log; then \
	  cat $(UNIT_DIR)/l128_$*/verdict.log; echo "FAIL  $* passed the unit benches"; exit 1; \
	fi; \
	cat $(UNIT_DIR)/l128_$*/verdict.log; \
	benches=$$(sed -n 's/.*unexpected failures: \([^;]*\);.*/\1/p' $(UNIT_DIR)/l128_$*/verdict.log | tr ',' '\n' | \
	  awk '{split($$2, part, "/"); print part[1]}' | sort -u | paste -sd ' '); \
	if [ "$$benches" = bank ]; then \
	  echo "PASS  $* is caught by the bank bench: $$(grep -m1 '^ERROR' $(UNIT_DIR)/l128_$*/bank/lanes4_seed1.log)"; \
	else \
	  echo "FAIL  $* failed the benches $$benches, not the bank bench alone"; exit 1; \
	fi

# Bad input of B0, outside CI: the data files' read clock without the flush walk's reads, while
# their read enable stays as it is. It is run as b0 through the same runs and verdict, and passes
# only when the verdict fails, every failure that is not a listed miss of b0 is a run of the bank
# bench, and a walked line comes out unknown there, as the bench's models give it.
UNIT_CASE_B0_FAULTS = walk_read_unclocked

.PHONY: unit-case-b0
unit-case-b0: $(addprefix unit-case-b0-,$(UNIT_CASE_B0_FAULTS))

unit-case-b0-%:
	rm -rf $(UNIT_DIR)/b0_$*_copy
	python3 scripts/patched_copy.py --out $(UNIT_DIR)/b0_$*_copy $(A1_PATCHES) $(B0_PATCHES) tests/cases/b0/$*.patch
	@copy=$(UNIT_DIR)/b0_$*_copy; \
	$(call unit_runs,b0_$*,b0,$$copy/rtl,$$copy/tb/unit,$$copy/macros); \
	if ($(call unit_verdict,b0_$*,b0)) > $(UNIT_DIR)/b0_$*/verdict.log; then \
	  cat $(UNIT_DIR)/b0_$*/verdict.log; echo "FAIL  $* passed the unit benches"; exit 1; \
	fi; \
	cat $(UNIT_DIR)/b0_$*/verdict.log; \
	benches=$$(sed -n 's/.*unexpected failures: \([^;]*\);.*/\1/p' $(UNIT_DIR)/b0_$*/verdict.log | tr ',' '\n' | \
	  awk '{split($$2, part, "/"); print part[1]}' | sort -u | paste -sd ' '); \
	unknown=$$(grep -m1 -E '^ERROR line [0-9]+ lane [0-9]+ is x+,' $(UNIT_DIR)/b0_$*/bank/lanes4_seed1.log); \
	if [ "$$benches" = bank ] && [ -n "$$unknown" ]; then \
	  echo "PASS  $* is caught by the bank bench: $$unknown"; \
	elif [ "$$benches" = bank ]; then \
	  echo "FAIL  $* failed the bank bench, but no line came out unknown"; exit 1; \
	else \
	  echo "FAIL  $* failed the benches $$benches, not the bank bench alone"; exit 1; \
	fi
