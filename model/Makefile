# Murphi models of the lookup protocol (rumur)

MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD := $(abspath $(MODEL_DIR)/../build/model)
THREADS ?= 6
TIME_LIMIT ?= 300

RUMUR ?= rumur
CC ?= cc
RUMUR_FLAGS := --pack-state off --threads $(THREADS)
CFLAGS_MODEL := -O2 -mcx16

CHECKS := messages pipeline_r1 pipeline_r2 pipeline_r3
EXPECTED_FAILURES := pipeline_no_dispatch_rule pipeline_no_vector_count

.PHONY: all check expect-fail no-dispatch-rule no-vector-count clean
all: check

check: $(addprefix $(BUILD)/,$(addsuffix .pass,$(CHECKS)))
	@echo "model: all checks passed ($(CHECKS))"

expect-fail: no-dispatch-rule no-vector-count

no-dispatch-rule: $(BUILD)/pipeline_no_dispatch_rule.fail
no-vector-count: $(BUILD)/pipeline_no_vector_count.fail

# model variants
$(BUILD)/messages.m: $(MODEL_DIR)/lookup_messages.m
	mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/pipeline_r%.m: $(MODEL_DIR)/lane_pipeline.m
	mkdir -p $(BUILD)
	sed -e 's/^  ROWS: .*;/  ROWS: $*;/' $< > $@

# Three rows a chunk with free activation and outlier inputs runs past the time
# limit, so that size takes every vector and outlier release as soon as it can.
$(BUILD)/pipeline_r3.m: $(MODEL_DIR)/lane_pipeline.m
	mkdir -p $(BUILD)
	sed -e 's/^  ROWS: .*;/  ROWS: 3;/' -e 's/^  FREE_ENVIRONMENT: 1;/  FREE_ENVIRONMENT: 0;/' $< > $@

$(BUILD)/pipeline_no_dispatch_rule.m: $(MODEL_DIR)/lane_pipeline.m
	mkdir -p $(BUILD)
	sed -e 's/^  ROWS: .*;/  ROWS: 1;/' -e 's/^  DISPATCH_RULE: 1;/  DISPATCH_RULE: 0;/' $< > $@

$(BUILD)/pipeline_no_vector_count.m: $(MODEL_DIR)/lane_pipeline.m
	mkdir -p $(BUILD)
	sed -e 's/^  ROWS: .*;/  ROWS: 1;/' -e 's/^  VECTOR_COUNT_RULE: 1;/  VECTOR_COUNT_RULE: 0;/' $< > $@

# verifiers
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection stuck $< -o $@

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS_MODEL) -o $@ $< -lpthread

# A run passes only if the verifier exits 0 within the time limit and reports no error.
$(BUILD)/%.pass: $(BUILD)/%.verifier
	@rm -f $@
	@echo "model: running $*"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -A2 '^State Space Explored' $(BUILD)/$*.log | tail -1; \
	if [ $$status -eq 124 ]; then echo "model: $* FAILED (time limit $(TIME_LIMIT) s)"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  grep -A3 'Assertion failed\|Invariant .* failed\|liveness\|deadlock' $(BUILD)/$*.log | head -20; \
	  echo "model: $* FAILED, see $(BUILD)/$*.log"; exit 1; fi; \
	echo "model: $* passed in $$((end - start)) s"; touch $@

# A variant with a rule removed must fail, and with the expected property.
$(BUILD)/%.fail: $(BUILD)/%.verifier
	@rm -f $@
	@echo "model: running $* (expected to fail)"
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: $* timed out"; exit 1; fi; \
	if [ $$status -eq 0 ]; then echo "model: $* passed, but it must fail"; exit 1; fi; \
	if ! grep -q "another chunk's" $(BUILD)/$*.log; then \
	  echo "model: $* failed for another reason, see $(BUILD)/$*.log"; exit 1; fi; \
	sed -n '/error trace/,/End of the error trace/p' $(BUILD)/$*.log \
	  | grep '^Rule\|failed\|slot\[.\]\[.\]\.chunk\|rebuild_chunk\|buffer_vector\|table_chunk\|tables_done\|outlier\.chunk'; \
	echo "model: $* failed as expected, trace in $(BUILD)/$*.log"; touch $@

.SECONDARY:

clean:
	rm -rf $(BUILD)
