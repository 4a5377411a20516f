name,figure,value
export_slice,bench_cycles,4913
export_slice,bench_head_latency_cycles,7
export_slice,bench_mbist_end_ns,13066
export_slice,bench_mbist_start_ns,10906
export_slice,bench_quads_per_cycle,4
export_slice,cell_area_um2,5460.66
export_slice,core_area_um2,21366.6
export_slice,die_area_um2,21692.2
export_slice,excepted_endpoints,0
export_slice,exceptions,8
export_slice,hold_slack_ns,0.017097
export_slice,period_ns,1
export_slice,power_mw,42.6859
export_slice,setup_slack_ns,0.045716
export_slice,synth_cells,32833
export_slice,timed_endpoints,44468
export_slice,wire_length_um,381096
