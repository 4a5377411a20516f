# OWN CHECKS
OWN_CHECKS := $(BUILD)/own_checks
OWN_THREADS := 3

# Simulator command lines, given to the scripts in tb/ through the environment. The scripts add a file
# list and the testbench's plusargs. Netlists run from X with the cell models' timing left out.
OWN_SIM_RTL := poppy sim --top export_unit_tb --timescale 1ns/1ps --threads $(OWN_THREADS) --build-threads $(OWN_THREADS) -f
OWN_SIM_NETLIST := poppy sim --top export_unit_tb --timescale 1ns/1ps --threads $(OWN_THREADS) --build-threads $(OWN_THREADS) -nospecify -f

# Flat timing runs in the place-and-route tool, which times the unit in about two minutes. The open
# timer crashed on the same script once the four slices' parasitics were read. The recipe leaves the
# run's exit status in the output folder for the caller to judge. The slice is the one in SLICE_RELEASE.
# $(1) output folder, $(2) further environment
define run_flat_timing
	@mkdir -p $(1)
	@echo "flat timing of the top over $(SLICE_RELEASE) into $(1)"
	@status=0; BUILD=$(BUILD) SLICE_DIR=$(SLICE_RELEASE) OUT_DIR=$(1) TIMING_THREADS=$(OWN_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) $(2) \
	  $(PNR) -exit -no_splash -threads $(OWN_THREADS) -log $(1)/flat_timing.log flow/flat_timing.tcl \
	  > /dev/null 2>&1 || status=$$?; echo $$status > $(1)/exit_status
	@grep -E "^(flat timing|scene|func_|shift_|mbist_|registers|top  |u_slice|clock |boundary|top to|slice to|rbN_ready|FLAT TIMING)|^Error|^\[ERROR" \
	  $(1)/flat_timing.log || true
endef

# Scan shift through every chain of a netlist, with the cell models' timing left out.
SCAN_SHIFT_SIM := poppy sim --timescale 1ns/1ps --threads $(OWN_THREADS) --build-threads $(OWN_THREADS) -nospecify
