source flow/common.tcl

load_stage gplace

# REPAIR
estimate_parasitics -placement
# scan_en is held by case analysis in function, yet shift needs its buffer tree.
repair_design -case_ports
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_design_area > $out/place_area.txt
report_checks -path_delay max -group_path_count 20 -format end > $out/place_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $out/place_paths.txt
write_failing_paths $out/place_failing.tsv 50

# BLOCK VIEWS
# A hardened level leaves its abstract and a slow-corner timing view for the level above.
if {[info exists ::env(BLOCK_VIEWS)]} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_timing_model -library_name ${design}_slow $out/$design.lib
}

write_def $out/placed.def
write_verilog -remove_cells [list $kit(tap_cell)] $out/placed.v
save_stage placed
