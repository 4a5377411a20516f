# FORMAL PROOFS
# SymbiYosys with the SystemVerilog frontend of Yosys and the yices solver, run from the checkout.
FORMAL_DIR := $(BUILD)/formal
FORMAL_TIMEOUT := 600
SBY ?= sby

# $(1) harness (tb/formal/$(1).sby), $(2) task. Each task has a folder of its own, because tasks of one
# file that share a prefix also share its status database, and two of them started at once collide there.
define run_proof
	@mkdir -p $(FORMAL_DIR)/$(1)_$(2)
	@status=0; MUTANT_DIR=$(abspath $(MUTANT_DIR)) timeout --kill-after=10 $(FORMAL_TIMEOUT) $(SBY) -j 1 -f \
	  --prefix $(FORMAL_DIR)/$(1)_$(2)/sby tb/formal/$(1).sby $(2) > $(FORMAL_DIR)/$(1)_$(2).log 2>&1 || status=$$?; \
	  echo $$status > $(FORMAL_DIR)/$(1)_$(2).exit
	@grep -E "summary: (Elapsed|engine|successful|counterexample|  failed)|DONE" $(FORMAL_DIR)/$(1)_$(2).log || true
endef

# The status file of $(1) harness, $(2) task
proof_status = $(FORMAL_DIR)/$(1)_$(2)/sby_$(2)/status

# Wait bound of an export that meets the head latency condition, at the limit (6 edges to its grant).
# Only a proof passes; a failure, an unknown result, a crash or a time-out fails the target.
.PHONY: proof-skid proof-skid-holding proof-skid-worst proof-skid-tight
proof-skid:
	$(call run_proof,skid_bound,spec)
	@test "$$(cat $(FORMAL_DIR)/skid_bound_spec.exit)" = 0 && grep -q "^PASS" $(call proof_status,skid_bound,spec) \
	  || { echo "skid bound: no proof at the head latency limit"; exit 1; }
	@echo "skid bound: proved at the head latency limit"

# The same limit for an export that goes straight into the holding register, which every export now does.
proof-skid-holding:
	$(call run_proof,skid_bound,holding)
	@test "$$(cat $(FORMAL_DIR)/skid_bound_holding.exit)" = 0 && grep -q "^PASS" $(call proof_status,skid_bound,holding) \
	  || { echo "skid bound: no proof at the head latency limit from the holding register"; exit 1; }
	@echo "skid bound: proved at the head latency limit from the holding register"

# Longest wait that the proof finds, 5 edges, for every export, the ones that meet the condition included.
# Every export goes straight into its port's holding register, so this is the longest wait of any export.
proof-skid-worst:
	$(call run_proof,skid_bound,worst)
	@test "$$(cat $(FORMAL_DIR)/skid_bound_worst.exit)" = 0 && grep -q "^PASS" $(call proof_status,skid_bound,worst) \
	  || { echo "skid bound: no proof at 5 edges"; exit 1; }
	@echo "skid bound: proved at 5 edges for every export"

# One edge below the longest wait, the bound on every export must fail with a trace.
proof-skid-tight:
	$(call run_proof,skid_bound,tight)
	@test "$$(cat $(FORMAL_DIR)/skid_bound_tight.exit)" != 0 || { echo "skid bound: passed at 4 edges"; exit 1; }
	@grep -q "^FAIL" $(call proof_status,skid_bound,tight) \
	  && grep -qE "failed assertion skid_bound.*wait_bound" $(FORMAL_DIR)/skid_bound_tight.log \
	  || { echo "skid bound: no counterexample on the wait bound at 4 edges"; exit 1; }
	@echo "skid bound: failed as expected at 4 edges"

# SURVIVING MUTANTS OF THE TOP
# Each of the three control mutants that the testbench leaves alive is applied by a sed script to a copy of
# its module, and a miter proves the copy's outputs equal to the RTL's where the unit reads them, with
# MBIST off and the slices' note_ready as their registers make it. The edits must leave the payload
# registers alone, which the crossbar miter compares through their controls. The proofs run on one thread.
MUTANT_DIR := $(FORMAL_DIR)/mutants

# $(1) mutant number, $(2) source module, $(3) lines that the edit must change or add, rename included
define mutant_copy
$(MUTANT_DIR)/$(2)_$(1).sv: rtl/$(2).sv tb/formal/mutant_$(1).sed
	@mkdir -p $$(@D)
	sed -f tb/formal/mutant_$(1).sed $$< > $$@
	@test "$$$$(diff $$< $$@ | grep -c '^>')" = $(3) || { echo "mutant $(1): the edit did not apply"; exit 1; }
	@! diff $$< $$@ | grep '^[<>]' | grep -qE 'color|mask' || { echo "mutant $(1): the edit reaches the payload"; exit 1; }
endef

$(eval $(call mutant_copy,96,unit_launch_tracker,2))
$(eval $(call mutant_copy,99,unit_crossbar,2))
$(eval $(call mutant_copy,108,unit_crossbar,6))

# $(1) harness, $(2) task, $(3) mutant number
define expect_proof
	@test "$$(cat $(FORMAL_DIR)/$(1)_$(2).exit)" = 0 && grep -q "^PASS" $(call proof_status,$(1),$(2)) \
	  || { echo "mutant $(3): no proof of equal outputs"; exit 1; }
	@echo "mutant $(3): proved equal to the RTL with MBIST off"
endef

# With the MBIST enable free, note_ready can fall while a notice waits, and the outputs must differ.
# $(1) harness, $(2) task, $(3) mutant number
define expect_trace
	@test "$$(cat $(FORMAL_DIR)/$(1)_$(2).exit)" != 0 || { echo "mutant $(3): equal with the MBIST enable free"; exit 1; }
	@grep -q "^FAIL" $(call proof_status,$(1),$(2)) \
	  && grep -qE "failed assertion $(1)\.outputs_equal" $(FORMAL_DIR)/$(1)_$(2).log \
	  || { echo "mutant $(3): no trace of different outputs with the MBIST enable free"; exit 1; }
	@echo "mutant $(3): outputs differ with the MBIST enable free, as expected"
endef

.PHONY: proof-mutant-96 proof-mutant-96-mbist proof-mutant-99 proof-mutant-99-mbist
.PHONY: proof-mutant-108 proof-mutant-108-mbist

# Slice 1's notice entry 0 keeps the notice that has left, which only note_* with note_valid low show.
proof-mutant-96: $(MUTANT_DIR)/unit_launch_tracker_96.sv
	$(call run_proof,tracker_miter,prove)
	$(call expect_proof,tracker_miter,prove,96)

# Its trace takes about six minutes of solving, so it gets a longer limit than the proofs.
proof-mutant-96-mbist: FORMAL_TIMEOUT := 900
proof-mutant-96-mbist: $(MUTANT_DIR)/unit_launch_tracker_96.sv
	$(call run_proof,tracker_miter,test_free)
	$(call expect_trace,tracker_miter,test_free,96)

# Slice 2's lane head ignores a live notice in entry 0, and no notice is live out of test.
proof-mutant-99: $(MUTANT_DIR)/unit_crossbar_99.sv
	$(call run_proof,crossbar_miter,prove99)
	$(call expect_proof,crossbar_miter,prove99,99)

proof-mutant-99-mbist: $(MUTANT_DIR)/unit_crossbar_99.sv
	$(call run_proof,crossbar_miter,test_free99)
	$(call expect_trace,crossbar_miter,test_free99,99)

# Entry 1 of slice 2's lane takes entry 2's port, wave and tile, which are read only while fresh or
# against a live notice.
proof-mutant-108: $(MUTANT_DIR)/unit_crossbar_108.sv
	$(call run_proof,crossbar_miter,prove108)
	$(call expect_proof,crossbar_miter,prove108,108)

proof-mutant-108-mbist: $(MUTANT_DIR)/unit_crossbar_108.sv
	$(call run_proof,crossbar_miter,test_free108)
	$(call expect_trace,crossbar_miter,test_free108,108)

# The fact under all three: no notice waits while its slice's note_ready is low. Here it holds across MBIST
# runs of the real controller. With the tracker's mbist_hold free, launches go on during a run and it must
# fail.
.PHONY: proof-notice-mbist proof-notice-mbist-nohold
proof-notice-mbist:
	$(call run_proof,notice_mbist,prove)
	@test "$$(cat $(FORMAL_DIR)/notice_mbist_prove.exit)" = 0 && grep -q "^PASS" $(call proof_status,notice_mbist,prove) \
	  || { echo "notice queue: no proof through MBIST runs"; exit 1; }
	@echo "notice queue: no notice waits with note_ready low, MBIST runs included"

proof-notice-mbist-nohold:
	$(call run_proof,notice_mbist,hold_free)
	@test "$$(cat $(FORMAL_DIR)/notice_mbist_hold_free.exit)" != 0 || { echo "notice queue: quiet with mbist_hold free"; exit 1; }
	@grep -q "^FAIL" $(call proof_status,notice_mbist,hold_free) \
	  && grep -qE "failed assertion notice_mbist\..*notice_quiet" $(FORMAL_DIR)/notice_mbist_hold_free.log \
	  || { echo "notice queue: no trace of a waiting notice with mbist_hold free"; exit 1; }
	@echo "notice queue: a notice waits with note_ready low when mbist_hold is free, as expected"
