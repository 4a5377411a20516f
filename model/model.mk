# MODEL CHECKING
# Needs the Debian package rumur.
MODEL_DIR := $(BUILD)/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_NAMES := messages slice

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16

# WRONG VARIANTS
# Each variant takes one rule out of its model with a sed edit. The verifier must stop on the error named
# here, so a variant that passes, times out or fails for another reason fails the target.
MODEL_VARIANTS := messages_kept slice_walk

# Kept records are never cleared, at admission or at done.
messages_kept_MODEL := messages
messages_kept_EDIT := /^ *clear_kept(tag);/d
messages_kept_ERROR := quad steered to another wave's slot

# The park walk takes a list while the streaming queue still holds older quads of its wave.
slice_walk_MODEL := slice
slice_walk_EDIT := s/ & !streamed(w) then/ then/
slice_walk_ERROR := quad left out of its wave's order

.PHONY: model
.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.pass) $(MODEL_VARIANTS:%=$(MODEL_DIR)/%.fail)

$(MODEL_DIR)/%.c: model/%.m model/model.mk
	@mkdir -p $(@D)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

# A variant runs on one thread, so that the search is breadth first and its counterexample the shortest.
$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(RUMUR) --threads 1 --output $@ $<

# An edit that matches nothing leaves the model whole, and is refused.
define model_variant
$(MODEL_DIR)/$(1).m: model/$($(1)_MODEL).m model/model.mk
	@mkdir -p $$(@D)
	sed -e '$($(1)_EDIT)' $$< > $$@
	@! cmp -s $$< $$@ || { echo "$(1): the edit changes nothing"; rm -f $$@; exit 1; }
endef
$(foreach variant,$(MODEL_VARIANTS),$(eval $(call model_variant,$(variant))))

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run passes only when the verifier exits 0 within the time limit and reports no error.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	@rm -f $@
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	  [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$*.log \
	  || { echo "$*: FAILED, status $$status (124 is the time limit), log $(MODEL_DIR)/$*.log"; \
	       grep -E 'Assertion failed|Invariant|deadlock|liveness|error' $(MODEL_DIR)/$*.log | grep -v proved | head -3; exit 1; }
	@echo "$*: passes, $$(grep -E 'states, .* rules fired' $(MODEL_DIR)/$*.log | tail -1 | sed 's/^[[:space:]]*//')"
	@touch $@

# The verifier exits 1 on an error, 124 from timeout.
$(MODEL_DIR)/%.fail: $(MODEL_DIR)/%.bin
	@rm -f $@
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	  [ $$status -eq 1 ] || { echo "$*: the verifier ended with status $$status, not on an error"; exit 1; }
	@grep -q 'The following is the error trace' $(MODEL_DIR)/$*.log \
	  || { echo "$*: no counterexample in $(MODEL_DIR)/$*.log"; exit 1; }
	@grep -qF "$($*_ERROR)" $(MODEL_DIR)/$*.log \
	  || { echo "$*: failed, but not with '$($*_ERROR)'"; grep -E 'failed|deadlock|error' $(MODEL_DIR)/$*.log | head -3; exit 1; }
	@echo "$*: fails as it must, $$(grep -E 'Assertion failed|deadlock|liveness' $(MODEL_DIR)/$*.log | head -1 \
	  | sed 's/^[[:space:]]*//'), after $$(grep -c '^Rule ' $(MODEL_DIR)/$*.log) rules of its trace"
	@touch $@
