# Protocol models

BUILD := $(abspath $(CURDIR)/../../build/model)

RUMUR := rumur
RUMUR_FLAGS := --colour off --deadlock-detection stuttering
CC := cc
CFLAGS := -std=c11 -O2 -mcx16
LDLIBS := -lpthread

# Threads for the full runs. The expected failures run on one thread, so that
# the breadth-first search returns the same counterexample every time.
THREADS := 4

# Seconds a verifier may run before the run counts as failed
TIME_LIMIT := 300
LIVENESS_TIME_LIMIT := 1200

MODELS := tag_messages tag_pipeline
VARIANTS := tag_pipeline_no_w2 tag_pipeline_no_sweep_bypass

.PHONY: all liveness clean $(MODELS) $(VARIANTS) tag_pipeline_liveness
.NOTPARALLEL:
.SECONDARY:

all: $(MODELS) $(VARIANTS)
	@echo "model: all protocol models passed"

$(BUILD):
	mkdir -p $@

# Variants with one bypass removed
$(BUILD)/tag_pipeline_no_w2.m: tag_pipeline.m | $(BUILD)
	sed 's/^  FORWARD_W2: true;/  FORWARD_W2: false;/' $< > $@
	grep -q '^  FORWARD_W2: false;' $@

$(BUILD)/tag_pipeline_no_sweep_bypass.m: tag_pipeline.m | $(BUILD)
	sed 's/^  SWEEP_BYPASS: true;/  SWEEP_BYPASS: false;/' $< > $@
	grep -q '^  SWEEP_BYPASS: false;' $@

# Pipeline model with its termination check, outside the default run
$(BUILD)/tag_pipeline_liveness.m: tag_pipeline.m | $(BUILD)
	sed 's/^  CHECK_LIVENESS: false;/  CHECK_LIVENESS: true;/' $< > $@
	grep -q '^  CHECK_LIVENESS: true;' $@

# Verifier sources
$(BUILD)/tag_messages.c: tag_messages.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --threads $(THREADS) --output $@ $<

$(BUILD)/tag_pipeline.c: tag_pipeline.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --threads $(THREADS) --output $@ $<

$(BUILD)/tag_pipeline_liveness.c: $(BUILD)/tag_pipeline_liveness.m
	$(RUMUR) $(RUMUR_FLAGS) --threads $(THREADS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --threads 1 --output $@ $<

# Verifiers
$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# Run a model that must pass
define expect_pass
	@echo "model: checking $@"
	@status=0; \
	timeout $(TIME_LIMIT) $(BUILD)/$@.verifier > $(BUILD)/$@.log 2>&1 || status=$$?; \
	grep -A2 'State Space Explored' $(BUILD)/$@.log | tail -n 1; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $@ did not finish within $(TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$@.log; then \
	  grep -A2 'error trace for the error' $(BUILD)/$@.log | tail -n 1; \
	  echo "model: $@ FAILED, see $(BUILD)/$@.log"; exit 1; \
	fi; \
	echo "model: $@ passed"
endef

# Run a variant that must fail on the named check
define expect_failure
	@echo "model: checking $@, which must fail"
	@status=0; \
	timeout $(TIME_LIMIT) $(BUILD)/$@.verifier > $(BUILD)/$@.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $@ did not finish within $(TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 1 ] || ! grep -Eq '$(1)' $(BUILD)/$@.log; then \
	  echo "model: $@ found no counterexample of the expected kind, see $(BUILD)/$@.log"; exit 1; \
	fi; \
	grep -A2 'error trace for the error' $(BUILD)/$@.log | tail -n 1; \
	echo "model: $@ failed as expected, trace in $(BUILD)/$@.log"
endef

tag_messages: $(BUILD)/tag_messages.verifier
	$(expect_pass)

tag_pipeline: $(BUILD)/tag_pipeline.verifier
	$(expect_pass)

tag_pipeline_no_w2: $(BUILD)/tag_pipeline_no_w2.verifier
	$(call expect_failure,Assertion failed: .*differs? from the reference)

tag_pipeline_no_sweep_bypass: $(BUILD)/tag_pipeline_no_sweep_bypass.verifier
	$(call expect_failure,Assertion failed: .*(false|lost) timeout)

liveness: TIME_LIMIT := $(LIVENESS_TIME_LIMIT)
liveness: tag_pipeline_liveness
	@echo "model: termination of the pipeline model checked"

tag_pipeline_liveness: $(BUILD)/tag_pipeline_liveness.verifier
	$(expect_pass)

clean:
	rm -rf $(BUILD)
