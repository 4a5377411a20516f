source flow/common.tcl
source flow/corners.tcl

set_thread_count $::env(PNR_THREADS)
load_stage_corners cts
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# The stage stops on overflow; the congestion report then names the crowded gcells.
set_global_routing_layer_adjustment $settings($design,signal_layers) $settings(layer_adjustment)
global_route -congestion_report_file $out/grt_congestion.rpt
estimate_parasitics -global_routing
hold_ready_strips
report_stage grt_built

# REPAIR
global_route -start_incremental
repair_design
repair_test_nets
repair_timing -setup -setup_margin $settings(setup_margin)
repair_timing -hold -hold_margin $settings($design,hold_margin)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/grt_congestion.rpt
estimate_parasitics -global_routing

report_stage grt
save_stage grt
