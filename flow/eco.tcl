source flow/common.tcl
source flow/corners.tcl

set_thread_count $::env(PNR_THREADS)
load_stage_corners route
set_propagated_clock [all_clocks]
extract_routed $kit(platform)/rcx_patterns.rules 1
hold_ready_strips
report_stage eco_before

# REPAIR ON THE ROUTES
# Each round repairs on extracted wires, routes the touched nets again and is taken back if it loses.
lassign [split $settings($design,signal_layers) -] bottom top
repair_on_routes $settings(eco_rounds) $settings($design,eco_setup_margin) $settings($design,eco_hold_margin) \
  $bottom $top
set violations [router_violations $out/eco_drc.rpt]
puts "stage: $design eco $violations router violations"
save_stage eco

extract_routed $kit(platform)/rcx_patterns.rules 1
report_stage eco
