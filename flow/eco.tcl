source flow/common.tcl
source flow/corners.tcl

set_thread_count $::env(PNR_THREADS)
load_stage_corners route
set_propagated_clock [all_clocks]
set_extraction_rules_file $kit(platform)/rcx_patterns.rules
extract_parasitics -for_timing
report_stage eco_before

# REPAIR ON THE ROUTES
# Each round repairs on extracted wires, routes the touched nets again and is taken back if it loses.
lassign [split $settings($design,signal_layers) -] bottom top
repair_routed_timing -rounds $settings(eco_rounds) -hold_margin $settings(eco_hold_margin) \
  -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
set violations [router_violations $out/eco_drc.rpt]
puts "stage: $design eco $violations router violations"
save_stage eco

extract_parasitics -for_timing
report_stage eco
