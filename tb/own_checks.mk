include tools/own_checks.mk

.PHONY: own-checks four-state four-state-bad mbist-netlist flat-timing flat-timing-tight
own-checks: four-state four-state-bad mbist-netlist flat-timing flat-timing-tight

# The reset synchronizers hold a few library cells, whose models come from the platform.
KIT_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v

# The four-state runs take the RTL and the bench of the release under test.
four-state:
	@OWN_SIM="$(OWN_SIM_RTL)" SOURCE_DIR=$(ECO_SRC) tclsh tb/four_state/four_state.tcl $(OWN_CHECKS)/four_state \
	  $(RELEASE_RTL) $(KIT_CELL_MODELS)

# The bad copy leaves pslverr out of the APB bridge's reset, which the testbench does not see.
four-state-bad:
	@mkdir -p $(OWN_CHECKS)
	@if OWN_SIM="$(OWN_SIM_RTL)" SOURCE_DIR=$(ECO_SRC) tclsh tb/four_state/four_state.tcl $(OWN_CHECKS)/four_state_bad bad \
	  $(RELEASE_RTL) $(KIT_CELL_MODELS) > $(OWN_CHECKS)/four_state_bad.txt; then \
	  cat $(OWN_CHECKS)/four_state_bad.txt; echo "four state: passed a bad input"; exit 1; fi
	@grep -E "^  \w+: control output pslverr .* [1-9][0-9]* unknown" $(OWN_CHECKS)/four_state_bad.txt \
	  || { cat $(OWN_CHECKS)/four_state_bad.txt; echo "four state: failed without an unknown pslverr"; exit 1; }
	@echo "four state: failed as expected on the bad copy"

# Each level takes its final netlist, or its placed one until that exists: the slice of the release under
# test and the top's own.
mbist-netlist:
	@OWN_SIM="$(OWN_SIM_NETLIST)" SOURCE_DIR=$(ECO_SRC) tclsh tb/mbist_netlist/mbist_netlist.tcl \
	  $(SLICE_RELEASE) $(BUILD)/export_unit $(OWN_CHECKS)/mbist_netlist

flat-timing:
	$(call run_flat_timing,$(OWN_CHECKS)/flat_timing)
	@grep -q "^FLAT TIMING PASS" $(OWN_CHECKS)/flat_timing/flat_timing.log
	@test "$$(cat $(OWN_CHECKS)/flat_timing/exit_status)" = 0

# An 800 ps core clock in function and MBIST must leave negative setup slack and fail the run.
flat-timing-tight:
	$(call run_flat_timing,$(OWN_CHECKS)/flat_timing_tight,CLK_PERIOD_PS=800)
	@test "$$(cat $(OWN_CHECKS)/flat_timing_tight/exit_status)" != 0 || { echo "flat timing: passed at 800 ps"; exit 1; }
	@grep -qE "^func_slow +-[0-9]" $(OWN_CHECKS)/flat_timing_tight/flat_timing.log \
	  || { echo "flat timing: no negative setup slack at 800 ps"; exit 1; }
	@echo "flat timing: failed as expected at 800 ps"

# Scan shift through every chain of the final netlists, with the slice and its chains of the release under
# test; the cut run must fail.
.PHONY: scan-shift scan-shift-cut
own-checks: scan-shift scan-shift-cut
SCAN_SHIFT := python3 tb/scan_shift/scan_shift.py --build $(BUILD) --slice-dir $(SLICE_RELEASE) --stage final
scan-shift:
	@SCAN_SHIFT_SIM="$(SCAN_SHIFT_SIM)" $(SCAN_SHIFT) export_slice
	@SCAN_SHIFT_SIM="$(SCAN_SHIFT_SIM)" $(SCAN_SHIFT) export_unit

scan-shift-cut:
	@if SCAN_SHIFT_SIM="$(SCAN_SHIFT_SIM)" $(SCAN_SHIFT) export_slice --cut; then \
	  echo "scan shift: passed a netlist with a chain cut"; exit 1; fi
	@echo "scan shift: failed as expected on a netlist with a chain cut"
