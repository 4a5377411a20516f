source flow/common.tcl
source flow/corners.tcl

set_thread_count $::env(PNR_THREADS)
load_stage_corners eco
set_propagated_clock [all_clocks]

# FILL
filler_placement $settings(fill_cells)
global_connect
check_placement -verbose
set violations [router_violations $out/final_drc.rpt]
puts "stage: $design final $violations router violations"
set faults [wiring_faults]
puts "stage: $design final $faults wiring faults"

# Database, DEF and netlist are written ahead of extraction, which drops the router's patches.
write_def $out/final.def
write_verilog -remove_cells [list $kit(tap_cell) {*}$settings(fill_cells)] $out/final.v
save_stage final

# PARASITICS
extract_routed $kit(platform)/rcx_patterns.rules 0
write_spef $out/final.spef
extract_routed $kit(platform)/rcx_patterns.rules 1
report_stage final

# TEST NETS
# Limits on the scan_en and test_mode trees, with their cases lifted as in the repairs.
foreach mode {func shift mbist} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
set_mode func
report_check_types -max_slew -max_capacitance -violators > $out/final_test_nets_drv.txt
set channel [open $out/final_test_nets_drv.txt]
set over [regexp -all {VIOLATED} [read $channel]]
close $channel
puts "stage: $design final $over limit violations on the scan_en and test_mode trees"
