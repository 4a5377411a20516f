source flow/kit.tcl

set design $::env(DESIGN)
set out $::env(OUT_DIR)
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]

# Synthesis gives the same netlist at any thread count, so a make call may set its own (SYNTH_THREADS).
if {[info exists ::env(SYNTH_THREADS)] && $::env(SYNTH_THREADS) ne ""} {
  set_thread_count $::env(SYNTH_THREADS)
} else {
  set_thread_count $kit(threads)
}

# LIBRARIES
# Cell libraries first, since the first one sets the units; the macros' views come last.
read_liberty -dont_use $kit(dont_use) $kit(slow_libs)
read_liberty $kit(macro_libs)
read_lef $kit(tech_lef) $kit(cell_lefs) $kit(macro_lefs)

# REGISTERS
# Every register of the text keeps its own flop, with the polarity it has in the text, so that scan,
# the equivalence check and the sign-off reading of the RTL see the same registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high $kit(tie_high) -low $kit(tie_low)

# SOURCES
foreach box $blackboxes {
  read_rtl -blackbox $box
}
read_rtl -top $design {*}$::env(RTL_FILES)
# The constraints take their port budgets from the sign-off helper.
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# BUILD
file mkdir $out/stages
synthesize -stages $out/stages
write_netlist $out/synth.v
write_register_record $out/synth_registers.tsv

# REPORTS
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
