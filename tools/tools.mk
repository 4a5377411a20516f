SYNTH := gatesyn
PNR := laypnr
EQCHECK := eqcheck
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -n 1)
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null | head -n 1)
# Layout steps that are the layout tool's own commands, and those of the functional ECO stage alone.
PNR_STEPS_FILE := tools/pnr_steps.tcl
PNR_ECO_STEPS_FILE := tools/eco_steps.tcl

# Threads of synthesis; empty keeps flow/kit.tcl's count. The netlist is the same at any count.
SYNTH_THREADS ?=

# $(1) level
define run_synth
$(call run_synth_into,$(1),$(BUILD)/$(1),$($(1)_RTL))
endef

# $(1) level, $(2) output folder, $(3) source files
define run_synth_into
	@mkdir -p $(2)/logs
	@echo "synthesis of $(1)$(if $(filter-out $(BUILD)/$(1),$(2)), into $(2))"
	@DESIGN=$(1) RTL_FILES="$(3)" SDC_FILE=constraints/$(1)_func.sdc OUT_DIR=$(2) \
	  BLACKBOXES="$($(1)_BLACKBOXES)" SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(SYNTH) --run-record $(2)/logs/synth.record.json tools/synth.tcl \
	  > $(2)/logs/synth.log 2>&1 \
	  || { grep -E "^(Error|ERROR)" $(2)/logs/synth.log | head -20; exit 1; }
	@grep -E "FLOW-040|FLOW-042" $(2)/logs/synth.log || true
endef

# $(1) level, $(2) log name, $(3) script, $(4) further environment
define run_pnr
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(2) of $(1)"
	@$($(1)_ENV) PNR_STEPS=$(PNR_STEPS_FILE) $(4) \
	  $(PNR) -exit -no_splash -threads 6 -log $(BUILD)/$(1)/logs/$(2).log $(3) > /dev/null 2>&1 \
	  || { grep -E "^(Error|\[ERROR)" $(BUILD)/$(1)/logs/$(2).log | head -20; exit 1; }
	@grep -E "^(floorplan|scan swap|timing|stage):" $(BUILD)/$(1)/logs/$(2).log || true
endef

# $(1) level, $(2) stage; the check's own cases give CHECK_CASE in $(3)
define run_check
	@mkdir -p $(BUILD)/$(1)/logs
	@$($(1)_ENV) PNR_STEPS=$(PNR_STEPS_FILE) STAGE=$(2) $(3) \
	  $(PNR) -exit -no_splash -threads 6 -log $(BUILD)/$(1)/logs/check_$(2).log flow/check_floorplan.tcl \
	  > /dev/null 2>&1 && ok=1 || ok=0; \
	  grep -E "^(PASS|FAIL|NOTE|floorplan check)|^Error|^\[ERROR" $(BUILD)/$(1)/logs/check_$(2).log; test $$ok = 1
endef

# EQUIVALENCE
# eqcheck refuses paths through symbolic links and inputs in its working folder, so the job runs in
# the real build folder with its inputs one folder below. The scan outputs come off both sides: the
# reference ties them low, the stitched netlist drives them from the chains.
EQ_LIBS = $(shell tclsh flow/kit_files.tcl slow_libs macro_libs)

# $(1) level, $(2) stage whose netlist is proved
define run_equivalence
	@echo "equivalence of $(1) against its $(2) netlist"
	@rm -rf $(BUILD)/$(1)/eq && mkdir -p $(BUILD)/$(1)/eq/in
	@$(SYNTH) ref --top $(1) $(foreach box,$($(1)_BLACKBOXES),--blackbox $(box)) \
	  $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(BUILD)/$(1)/eq/in/ref.v --findings $(BUILD)/$(1)/eq/in/findings.txt $($(1)_RTL) \
	  > $(BUILD)/$(1)/logs/eq_ref.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/eq_ref.log; exit 1; }
	@cp -r $(BUILD)/$(1)/stages $(BUILD)/$(1)/eq/in/stages
	@python3 tools/eq_prepare.py $(BUILD)/$(1)/$(2).v $(BUILD)/$(1)/eq/job.yaml $(1) \
	  "$($(1)_CLOCKS)" $($(1)_CONTROL_RULE) "$(EQ_LIBS)" scan_out
	@cd $$(realpath $(BUILD)/$(1)/eq); status=0; \
	  $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || status=$$?; tail -5 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck ended with $$status: not proved"; exit 1; fi
endef

# Several clocks need the control rule off; glitches and crossings are then left to sign-off.
export_slice_CLOCKS := clk
export_unit_CLOCKS := clk pclk tck
export_slice_CONTROL_RULE := on
export_unit_CONTROL_RULE := off

# From the clock tree on, the layout stages run on 8 threads.
PNR_THREADS := 8

# $(1) level, $(2) log name, $(3) script, $(4) further environment
define run_closing
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(2) of $(1)"
	@$($(1)_ENV) PNR_THREADS=$(PNR_THREADS) PNR_STEPS=$(PNR_STEPS_FILE) $(4) \
	  $(PNR) -exit -no_splash -threads $(PNR_THREADS) -log $(BUILD)/$(1)/logs/$(2).log $(3) > /dev/null 2>&1 \
	  || { grep -E "^(Error|\[ERROR)" $(BUILD)/$(1)/logs/$(2).log | head -20; exit 1; }
	@grep -E "^(stage|memory clock):" $(BUILD)/$(1)/logs/$(2).log | grep -v "_slow\|_fast" || true

endef

# VIEWS CHECK
# The top's hand-off views in a small wrapper design, timed against the port budgets.
VIEWS_CHECK_THREADS := 2

# $(1) output folder, $(2) further environment (CHECK_CASE for a case of the check)
define run_views_check
	@mkdir -p $(1)
	@status=0; DESIGN=views_wrapper OUT_DIR=$(1) VIEWS_DIR=$(VIEWS)/export_unit PNR_STEPS=$(PNR_STEPS_FILE) \
	  PNR_THREADS=$(VIEWS_CHECK_THREADS) $(2) \
	  $(PNR) -exit -no_splash -threads $(VIEWS_CHECK_THREADS) -log $(1)/check.log flow/check_views.tcl \
	  > /dev/null 2>&1 || status=$$?; \
	  grep -E "^(PASS|FAIL|NOTE|views check|VIEWS CHECK)|^Error|^\[ERROR" $(1)/check.log; test $$status = 0
endef
