name,figure,value
acl_slice,bench_latency_cycles,40
acl_slice,bench_lowest_budget,29
acl_slice,cell_area_um2,5832.01
acl_slice,core_area_um2,22910.9
acl_slice,die_area_um2,24396.4
acl_slice,excepted_endpoints,0
acl_slice,exceptions,2
acl_slice,hold_slack_ns,0.010534
acl_slice,period_ns,1
acl_slice,power_mw,40.1967
acl_slice,setup_slack_ns,0.066883
acl_slice,synth_cells,25394
acl_slice,timed_endpoints,41454
acl_slice,wire_length_um,256587
acl_top,bench_latency_cycles,48
acl_top,bench_lookups_per_us,500
acl_top,bench_lowest_budget,29
acl_top,bench_ready_cycles,39
acl_top,cell_area_um2,1729.28
acl_top,core_area_um2,231544
acl_top,die_area_um2,231544
acl_top,excepted_endpoints,364
acl_top,exceptions,10
acl_top,hold_slack_ns,0.009634
acl_top,max_delays_ns,16
acl_top,period_ns,1
acl_top,power_mw,325.282
acl_top,setup_slack_ns,0.0498
acl_top,synth_cells,5322
acl_top,timed_endpoints,13610
acl_top,wire_length_um,362360
acl_top_eco,bench_latency_cycles,48
acl_top_eco,bench_lookups_per_us,500
acl_top_eco,bench_lowest_budget,29
acl_top_eco,bench_ready_cycles,39
acl_top_eco,cell_area_um2,1744.72
acl_top_eco,core_area_um2,231544
acl_top_eco,die_area_um2,231544
acl_top_eco,excepted_endpoints,364
acl_top_eco,exceptions,10
acl_top_eco,hold_slack_ns,0.008158
acl_top_eco,max_delays_ns,16
acl_top_eco,period_ns,1
acl_top_eco,power_mw,338.312
acl_top_eco,setup_slack_ns,0.094653
acl_top_eco,synth_cells,5360
acl_top_eco,timed_endpoints,13610
acl_top_eco,wire_length_um,360917
