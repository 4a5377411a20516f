# MODEL CHECKING
# Needs the Debian package rumur.
MODEL_DIR := $(BUILD)/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_NAMES := messages slice slice_deep

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16

# SECOND SIZES
# A model at other sizes is its source with each constant named here set by sed, and a constant that the
# source does not hold fails the target. slice_deep takes 4-quad waves, at which a list can be taken afresh
# on its kept link in a cycle in which another list's walk reads. Its 7 quad slots and one-deep queues keep
# its liveness proof, which runs on one thread, near 100 s.
MODEL_SIZED := slice_deep
slice_deep_MODEL := slice
slice_deep_SIZES := MAX_QUADS=4 QUAD_SLOTS=7 STREAM_DEPTH=1 BUFFER_DEPTH=1

model_source = $(if $($(1)_SIZES),$(MODEL_DIR),model)/$(1).m

# WRONG VARIANTS
# Each variant takes one rule out of its model with a sed edit. The verifier must stop on the error named
# here, so a variant that passes, times out or fails for another reason fails the target.
MODEL_VARIANTS := messages_kept slice_walk slice_known slice_ahead slice_last slice_hold slice_moved \
  slice_deep_replaced

# Kept records are never cleared, at admission or at done.
messages_kept_MODEL := messages
messages_kept_EDIT := /^ *clear_kept(tag);/d
messages_kept_ERROR := quad steered to another wave's slot

# The park pick takes a list while the streaming queue still holds older quads of its wave.
slice_walk_MODEL := slice
slice_walk_EDIT := s/ & !streamed(w);/;/
slice_walk_ERROR := quad left out of its wave's order

# A new choice is marked known whenever a link was read in its cycle, even for another list's slot.
slice_known_MODEL := slice
slice_known_EDIT := s/ & link_slot = wave\[pick\]\.head//
slice_known_ERROR := known choice without its kept link

# The walk with a known next slot reads ahead in a list of two quads.
slice_ahead_MODEL := slice
slice_ahead_EDIT := s/parked >= 3 then/parked >= 2 then/
slice_ahead_ERROR := link read before it is written or buffered

# A waiting choice keeps the only-quad flag of its pick.
slice_last_MODEL := slice
slice_last_EDIT := /^ *choice.last := wave\[choice.wave\].parked = 1;/d
slice_last_ERROR := parked quad dropped from its list

# A waiting choice never reads its head's link, so a held lone choice waits for it forever.
slice_hold_MODEL := slice
slice_hold_EDIT := s/if !choice.known & wave\[choice.wave\].parked >= 2 then/if false then/
slice_hold_ERROR := deadlock

# A walk that reads nothing leaves its list's kept link in place, though the list's head has moved past it.
slice_moved_MODEL := slice
slice_moved_EDIT := /^ *elsif kept = walked then/,+1d
slice_moved_ERROR := quad read from a free slot

# A list taken afresh is marked known from its kept link even when a read in the same cycle replaces the
# link. With 3-quad waves no list is taken afresh on its kept link in such a cycle.
slice_deep_replaced_MODEL := slice_deep
slice_deep_replaced_EDIT := s/| !link_read & pick/| pick/
slice_deep_replaced_ERROR := known choice without its kept link

.PHONY: model
.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.pass) $(MODEL_VARIANTS:%=$(MODEL_DIR)/%.fail)

$(MODEL_DIR)/%.c: model/%.m model/model.mk
	@mkdir -p $(@D)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

# A variant runs on one thread, so that the search is breadth first and its counterexample the shortest.
$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(RUMUR) --threads 1 --output $@ $<

define model_sized
$(MODEL_DIR)/$(1).m: model/$($(1)_MODEL).m model/model.mk
	@mkdir -p $$(@D)
	sed $(foreach size,$($(1)_SIZES),-e 's/^\(  $(firstword $(subst =, ,$(size))):\) [0-9]*;/\1 $(lastword $(subst =, ,$(size)));/') $$< > $$@
	@for size in $($(1)_SIZES); do \
	  grep -q "^  $$$${size%=*}: $$$${size#*=};" $$@ || { echo "$(1): no constant $$$${size%=*} to set"; rm -f $$@; exit 1; }; \
	done

$(MODEL_DIR)/$(1).c: $(MODEL_DIR)/$(1).m
	$(RUMUR) --threads $(MODEL_THREADS) --output $$@ $$<
endef
$(foreach model,$(MODEL_SIZED),$(eval $(call model_sized,$(model))))

# An edit that matches nothing leaves the model whole, and is refused.
define model_variant
$(MODEL_DIR)/$(1).m: $(call model_source,$($(1)_MODEL)) model/model.mk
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
	       grep -E 'Assertion failed|Invariant|deadlock|liveness|error|not hit' $(MODEL_DIR)/$*.log | grep -v proved | head -3; exit 1; }
	@echo "$*: passes, $$(grep -E 'states, .* rules fired' $(MODEL_DIR)/$*.log | tail -1 | sed 's/^[[:space:]]*//')"
	@touch $@

# The verifier exits 1 on an error, 124 from timeout. The error is named on the second line after the
# heading of its trace.
$(MODEL_DIR)/%.fail: $(MODEL_DIR)/%.bin
	@rm -f $@
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	  [ $$status -eq 1 ] || { echo "$*: the verifier ended with status $$status, not on an error"; exit 1; }
	@error=$$(sed -n '/^The following is the error trace/{n;n;s/^[[:space:]]*//;p;q;}' $(MODEL_DIR)/$*.log); \
	  [ -n "$$error" ] || { echo "$*: no counterexample in $(MODEL_DIR)/$*.log"; exit 1; }; \
	  case "$$error" in \
	    *"$($*_ERROR)"*) ;; \
	    *) echo "$*: failed on '$$error', not on '$($*_ERROR)'"; exit 1 ;; \
	  esac; \
	  echo "$*: fails as it must, $$error, after $$(grep -c '^Rule ' $(MODEL_DIR)/$*.log) rules of its trace"
	@touch $@
