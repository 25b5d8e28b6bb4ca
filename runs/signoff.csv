name,figure,value
ltl,bench_fit_done_cycles,2510
ltl,bench_pixels_per_cycle,2
ltl,bench_result_latency_cycles,2800
ltl,cell_area_um2,1.32592e+06
ltl,core_area_um2,4.16262e+06
ltl,die_area_um2,4.24826e+06
ltl,excepted_endpoints,26478
ltl,exceptions,15
ltl,hold_slack_ns,0.032645
ltl,max_delays_ns,10.4
ltl,period_ns,7.4
ltl,power_mw,40.0089
ltl,setup_slack_ns,0.026095
ltl,synth_cells,55746
ltl,timed_endpoints,72591
ltl,wire_length_um,4.1016e+06
ltl_eco,bench_fit_done_cycles,2510
ltl_eco,bench_pixels_per_cycle,2
ltl_eco,bench_result_latency_cycles,2800
ltl_eco,cell_area_um2,1.32592e+06
ltl_eco,core_area_um2,4.16262e+06
ltl_eco,die_area_um2,4.24826e+06
ltl_eco,excepted_endpoints,26566
ltl_eco,exceptions,15
ltl_eco,hold_slack_ns,0.031834
ltl_eco,max_delays_ns,10.4
ltl_eco,period_ns,7.4
ltl_eco,power_mw,40.3066
ltl_eco,setup_slack_ns,0.026095
ltl_eco,synth_cells,56166
ltl_eco,timed_endpoints,72843
ltl_eco,wire_length_um,4.14974e+06
