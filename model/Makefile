# Reference model, test cases and protocol models. Build products go to build/model.

BUILD := ../build/model
RUMUR := rumur --threads 2
CFLAGS := -O2 -mcx16
LIMIT := 300

# The pipeline model runs at two sizes: three ports on one index (claims), and two ports on two
# indices (line buffer, second-half reads)
TWO_INDEXES := -e 's/^  PORTS: 3;/  PORTS: 2;/' -e 's/^  INDEXES: 1;/  INDEXES: 2;/' \
               -e 's/^  OVERTAKE_BOUND: 4;/  OVERTAKE_BOUND: 2;/' -e 's/^  WATCHED: 2;/  WATCHED: 1;/'

VERIFIERS := messages bank_pipeline bank_pipeline_two_indexes

.PHONY: model test cases clean
.SECONDARY:

model: $(addprefix $(BUILD)/,$(addsuffix .log,$(VERIFIERS)))

test:
	python3 -m pytest -q -p no:cacheprovider test_model.py

cases:
	python3 make_cases.py

$(BUILD)/bank_pipeline_two_indexes.m: murphi/bank_pipeline.m
	mkdir -p $(BUILD)
	sed $(TWO_INDEXES) $< > $@
	! cmp -s $< $@

$(BUILD)/%.m: murphi/%.m
	mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run fails on any violated property or deadlock (the verifier exits non-zero), and when it
# takes longer than five minutes
$(BUILD)/%.log: $(BUILD)/%
	timeout $(LIMIT) $< > $@.part 2>&1 || { tail -40 $@.part; exit 1; }
	grep -q "No error found" $@.part
	mv $@.part $@
	@grep "states," $@

clean:
	rm -rf $(BUILD)
