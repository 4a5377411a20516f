source flow/common.tcl
source flow/corners.tcl

set_thread_count $::env(PNR_THREADS)
load_stage_corners grt
set_propagated_clock [all_clocks]

# DETAILED ROUTE
lassign [split $settings($design,signal_layers) -] bottom top
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_time_limit $settings(route_time_limit)
set violations [router_violations $out/route_drc.rpt]
puts "stage: $design route $violations router violations"

# Saved ahead of extraction, which drops the router's patches.
save_stage route

# TIMING ON THE ROUTES
extract_routed $kit(platform)/rcx_patterns.rules 1
report_stage route
