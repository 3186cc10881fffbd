name,figure,value
eq_slice,bench_cycles_per_window,20
eq_slice,bench_output_latency_cycles,112
eq_slice,bench_parallelism,4
eq_slice,bench_update_latency_cycles,160
eq_slice,cell_area_um2,27060.6
eq_slice,core_area_um2,47436.1
eq_slice,die_area_um2,49453.5
eq_slice,excepted_endpoints,6993
eq_slice,exceptions,39
eq_slice,hold_slack_ns,0.013594
eq_slice,max_delays_ns,7.07264
eq_slice,output_latency_by_parallelism,448
eq_slice,output_latency_spread_cycles,0
eq_slice,period_ns,0.70731
eq_slice,power_mw,393.107
eq_slice,setup_slack_ns,0.010509
eq_slice,synth_cells,148039
eq_slice,timed_endpoints,175119
eq_slice,update_latency_by_parallelism,640
eq_slice,window_cycles_by_parallelism,80
eq_slice,wire_length_um,884120
