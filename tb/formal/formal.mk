# FORMAL PROOFS
# SymbiYosys with the SystemVerilog frontend of Yosys and the yices solver, run from the checkout.
FORMAL_DIR := $(BUILD)/formal
FORMAL_TIMEOUT := 600
SBY ?= sby

# $(1) task of tb/formal/skid_bound.sby
define run_skid_bound
	@mkdir -p $(FORMAL_DIR)
	@status=0; timeout --kill-after=10 $(FORMAL_TIMEOUT) $(SBY) -f --prefix $(FORMAL_DIR)/skid_bound \
	  tb/formal/skid_bound.sby $(1) > $(FORMAL_DIR)/skid_bound_$(1).log 2>&1 || status=$$?; \
	  echo $$status > $(FORMAL_DIR)/skid_bound_$(1).exit
	@grep -E "summary: (engine|successful|counterexample|  failed)|DONE" $(FORMAL_DIR)/skid_bound_$(1).log || true
endef

# Wait bound of an export that meets the head latency condition, at the limit (6 edges to its grant).
# Only a proof passes; a failure, an unknown result, a crash or a time-out fails the target.
.PHONY: proof-skid proof-skid-holding proof-skid-worst proof-skid-tight
proof-skid:
	$(call run_skid_bound,spec)
	@test "$$(cat $(FORMAL_DIR)/skid_bound_spec.exit)" = 0 && grep -q "^PASS" $(FORMAL_DIR)/skid_bound_spec/status \
	  || { echo "skid bound: no proof at the head latency limit"; exit 1; }
	@echo "skid bound: proved at the head latency limit"

# The same limit for an export that goes straight into the holding register, which every export now does.
proof-skid-holding:
	$(call run_skid_bound,holding)
	@test "$$(cat $(FORMAL_DIR)/skid_bound_holding.exit)" = 0 && grep -q "^PASS" $(FORMAL_DIR)/skid_bound_holding/status \
	  || { echo "skid bound: no proof at the head latency limit from the holding register"; exit 1; }
	@echo "skid bound: proved at the head latency limit from the holding register"

# Longest wait that the proof finds, 5 edges, for every export, the ones that meet the condition included.
# Every export goes straight into its port's holding register, so this is the longest wait of any export.
proof-skid-worst:
	$(call run_skid_bound,worst)
	@test "$$(cat $(FORMAL_DIR)/skid_bound_worst.exit)" = 0 && grep -q "^PASS" $(FORMAL_DIR)/skid_bound_worst/status \
	  || { echo "skid bound: no proof at 5 edges"; exit 1; }
	@echo "skid bound: proved at 5 edges for every export"

# One edge below the longest wait, the bound on every export must fail with a trace.
proof-skid-tight:
	$(call run_skid_bound,tight)
	@test "$$(cat $(FORMAL_DIR)/skid_bound_tight.exit)" != 0 || { echo "skid bound: passed at 4 edges"; exit 1; }
	@grep -q "^FAIL" $(FORMAL_DIR)/skid_bound_tight/status \
	  && grep -qE "failed assertion skid_bound.*wait_bound" $(FORMAL_DIR)/skid_bound_tight.log \
	  || { echo "skid bound: no counterexample on the wait bound at 4 edges"; exit 1; }
	@echo "skid bound: failed as expected at 4 edges"
