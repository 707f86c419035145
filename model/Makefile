# Protocol models of the flush path, checked with Rumur

MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD_DIR ?= $(abspath $(MODEL_DIR)/../build/model)

RUMUR ?= rumur
RUMUR_FLAGS ?= --deadlock-detection stuck --threads 4
VERIFIER_CC ?= gcc
VERIFIER_CFLAGS ?= -O2 -mcx16 -std=gnu11
VERIFIER_LIBS ?= -lpthread

# checked configurations: model file, then constant overrides
CHECKS := messages_slots messages_fills messages_slice pipeline

messages_slots := rbf_messages FILL_LINES=0 OTHER_LINES=2 FLUSH_COUNT=1 CREDITS=2 CREDIT_DELAY=false
messages_fills := rbf_messages
messages_slice := rbf_messages SLICE_COUNT=1 LINE_COUNT=3 FILL_LINES=3 FLUSH_COUNT=3 QUEUE_DEPTH=3 CREDIT_DELAY=false
pipeline := rbf_array_pipeline

# rule variants that must fail, each with the message it must report
COUNTEREXAMPLES := messages_hold messages_clear messages_wait \
  pipeline_hold pipeline_clear pipeline_wait pipeline_bypass pipeline_snapshot

PIPELINE_SMALL := QUEUE_DEPTH=6 FILL_LINES=4 FLUSH_COUNT=2

messages_hold := rbf_messages HALF_WRITTEN_ALWAYS_HOLDS=true
messages_hold_error := deadlock
messages_clear := rbf_messages HALF_WRITTEN_UNTIL_WRITE=true
messages_clear_error := read returns data the flush does not own
messages_wait := rbf_messages WAIT_BY_PENDING=true
messages_wait_error := deadlock
pipeline_hold := rbf_array_pipeline $(PIPELINE_SMALL) HALF_WRITTEN_ALWAYS_HOLDS=true
pipeline_hold_error := liveness property "every flush ends" violated
pipeline_clear := rbf_array_pipeline $(PIPELINE_SMALL) HALF_WRITTEN_UNTIL_WRITE=true
pipeline_clear_error := half-written line read before its half 1 is written
pipeline_wait := rbf_array_pipeline $(PIPELINE_SMALL) WAIT_BY_PENDING=true
pipeline_wait_error := liveness property "every flush ends" violated
pipeline_bypass := rbf_array_pipeline $(PIPELINE_SMALL) NO_WAIT_BYPASS=true
pipeline_bypass_error := liveness property "run finishes" violated
pipeline_snapshot := rbf_array_pipeline $(PIPELINE_SMALL) NO_SNAPSHOT_HOLD=true
pipeline_snapshot_error := half-written line read before its half 1 is written

.PHONY: model counterexamples clean
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

model: $(CHECKS:%=$(BUILD_DIR)/%.pass)

counterexamples: $(COUNTEREXAMPLES:%=$(BUILD_DIR)/%.fail)

$(BUILD_DIR):
	mkdir -p $@

# The overrides replace constants of the model file. Each one must match a
# constant, or the run would check the default silently.
$(BUILD_DIR)/%.m: $(MODEL_DIR)/$$(firstword $$($$*)).m $(MODEL_DIR)/Makefile | $(BUILD_DIR)
	sed -e '' $(foreach o,$(wordlist 2,99,$($*)),-e 's/^  $(word 1,$(subst =, ,$(o))): .*;$$/  $(word 1,$(subst =, ,$(o))): $(word 2,$(subst =, ,$(o)));/') $< > $@
	@$(foreach o,$(wordlist 2,99,$($*)),grep -q '^  $(word 1,$(subst =, ,$(o))): $(word 2,$(subst =, ,$(o)));$$' $@ || { echo "no constant for $(o)"; exit 1; };) true

$(BUILD_DIR)/%.c: $(BUILD_DIR)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD_DIR)/%.verifier: $(BUILD_DIR)/%.c
	$(VERIFIER_CC) $(VERIFIER_CFLAGS) -o $@ $< $(VERIFIER_LIBS)

$(BUILD_DIR)/%.pass: $(BUILD_DIR)/%.verifier
	$< > $(BUILD_DIR)/$*.log 2>&1 || { tail -40 $(BUILD_DIR)/$*.log; echo "$*: failed, see $(BUILD_DIR)/$*.log"; exit 1; }
	@grep -q 'No error found' $(BUILD_DIR)/$*.log
	@grep -E 'states, .* rules fired' $(BUILD_DIR)/$*.log | sed 's/^\s*/$*: /' | tee $@

$(BUILD_DIR)/%.fail: $(BUILD_DIR)/%.verifier
	! $< > $(BUILD_DIR)/$*.log 2>&1
	@grep -q '$($*_error)' $(BUILD_DIR)/$*.log || { tail -40 $(BUILD_DIR)/$*.log; echo "$*: expected '$($*_error)'"; exit 1; }
	@echo '$*: $($*_error)' | tee $@

clean:
	rm -rf $(BUILD_DIR)
