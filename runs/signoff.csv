name,figure,value
export_slice,bench_cycles,4913
export_slice,bench_head_latency_cycles,7
export_slice,bench_mbist_end_ns,13066
export_slice,bench_mbist_start_ns,10906
export_slice,bench_quads_per_cycle,4
export_slice,cell_area_um2,5641.72
export_slice,core_area_um2,21366.6
export_slice,die_area_um2,21692.2
export_slice,excepted_endpoints,0
export_slice,exceptions,8
export_slice,hold_slack_ns,0.016332
export_slice,period_ns,1
export_slice,power_mw,42.7796
export_slice,setup_slack_ns,0.031074
export_slice,synth_cells,33231
export_slice,timed_endpoints,44528
export_slice,wire_length_um,418405
export_unit,bench_cycles,4913
export_unit,bench_head_latency_cycles,7
export_unit,bench_mbist_end_ns,13066
export_unit,bench_mbist_start_ns,10906
export_unit,bench_quads_per_cycle,4
export_unit,cell_area_um2,8357.1
export_unit,core_area_um2,58516.6
export_unit,die_area_um2,150921
export_unit,excepted_endpoints,9209
export_unit,exceptions,49
export_unit,hold_slack_ns,0.012295
export_unit,max_delays_ns,8
export_unit,period_ns,1
export_unit,power_mw,206.748
export_unit,setup_slack_ns,0.013174
export_unit,synth_cells,40074
export_unit,timed_endpoints,61319
export_unit,wire_length_um,802834
