# MODEL CHECKING
# Runs outside CI. Needs the Debian package rumur.
MODEL_DIR := build/model
MODEL_THREADS := 1
MODEL_TIMEOUT := 300
MODEL_NAMES := messages slice

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.pass)

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run passes only when the verifier exits 0 within the time limit and reports no error.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	@rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	@grep -E 'states, .* rules fired' $(MODEL_DIR)/$*.log | tail -1
	@touch $@
