# ============================================================================
# Makefile : build and run the Murphi protocol models
# ============================================================================

BUILD   ?= $(abspath ../../build/murphi)
THREADS ?= 2
LIMIT   ?= 300

RUMUR   ?= rumur
CC      ?= cc
CFLAGS  := -std=c11 -O2 -mcx16

MODELS  := messages pipeline

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

.PHONY: all clean counterexamples $(MODELS)

all: $(MODELS)

$(MODELS): %: $(BUILD)/%
	timeout $(LIMIT) $(BUILD)/$@ --threads $(THREADS) > $(BUILD)/$@.log 2>&1; \
	status=$$?; \
	tail -n 6 $(BUILD)/$@.log; \
	if [ $$status -eq 124 ]; then echo "$@: over $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$@: failed, see $(BUILD)/$@.log"; exit 1; fi; \
	grep -q "No error found" $(BUILD)/$@.log || { echo "$@: no result"; exit 1; }

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --deadlock-detection off --output $@ $<

$(BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Rules as first written, each expected to fail
# ----------------------------------------------------------------------------

COUNTER := admit_before_fifo truncated_at_once reset_outside_stream

$(BUILD)/admit_before_fifo.m: messages.m | $(BUILD)
	sed 's/^  ADMIT_IN_CORE : true;/  ADMIT_IN_CORE : false;/' $< > $@

$(BUILD)/truncated_at_once.m: messages.m | $(BUILD)
	sed 's/^  TRUNCATED_IN_ORDER : true;/  TRUNCATED_IN_ORDER : false;/' $< > $@

$(BUILD)/reset_outside_stream.m: messages.m | $(BUILD)
	sed 's/^  RESET_IN_STREAM : true;/  RESET_IN_STREAM : false;/' $< > $@

$(addprefix $(BUILD)/,$(addsuffix .c,$(COUNTER))): $(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --deadlock-detection off --output $@ $<

counterexamples: $(addprefix $(BUILD)/,$(COUNTER))
	@for model in $(COUNTER); do \
	  timeout $(LIMIT) $(BUILD)/$$model --threads $(THREADS) > $(BUILD)/$$model.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then echo "$$model: over $(LIMIT) s"; exit 1; fi; \
	  if [ $$status -eq 0 ]; then echo "$$model: no counterexample"; exit 1; fi; \
	  echo "$$model: $$(grep -v '^$$' $(BUILD)/$$model.log | grep -A1 'error trace for the error' | tail -n 1 | tr -d '\t')"; \
	done

clean:
	rm -rf $(BUILD)
