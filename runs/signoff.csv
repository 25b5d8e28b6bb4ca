name,figure,value
ltl,bench_fit_done_cycles,2510
ltl,bench_pixels_per_cycle,2
ltl,bench_result_latency_cycles,2800
ltl,cell_area_um2,1.44944e+06
ltl,core_area_um2,4.32652e+06
ltl,die_area_um2,4.41381e+06
ltl,excepted_endpoints,28358
ltl,exceptions,14
ltl,hold_slack_ns,0.073125
ltl,max_delays_ns,8.51
ltl,period_ns,8.51
ltl,power_mw,44.6727
ltl,setup_slack_ns,0.999655
ltl,synth_cells,59352
ltl,timed_endpoints,78083
ltl,wire_length_um,4.27629e+06
ltl_eco,bench_fit_done_cycles,2510
ltl_eco,bench_pixels_per_cycle,2
ltl_eco,bench_result_latency_cycles,2800
ltl_eco,cell_area_um2,1.44944e+06
ltl_eco,core_area_um2,4.32652e+06
ltl_eco,die_area_um2,4.41381e+06
ltl_eco,excepted_endpoints,28394
ltl_eco,exceptions,14
ltl_eco,hold_slack_ns,0.073125
ltl_eco,max_delays_ns,8.51
ltl_eco,period_ns,8.51
ltl_eco,power_mw,44.7501
ltl_eco,setup_slack_ns,0.7289
ltl_eco,synth_cells,59536
ltl_eco,timed_endpoints,78179
ltl_eco,wire_length_um,4.29943e+06
