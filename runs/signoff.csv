name,figure,value
ltl,bench_fit_done_cycles,2510
ltl,bench_pixels_per_cycle,2
ltl,bench_result_latency_cycles,2800
ltl,cell_area_um2,1.30946e+06
ltl,core_area_um2,4.16262e+06
ltl,die_area_um2,4.24826e+06
ltl,excepted_endpoints,26412
ltl,exceptions,15
ltl,hold_slack_ns,0.045583
ltl,max_delays_ns,10.4
ltl,period_ns,7.4
ltl,power_mw,39.2618
ltl,setup_slack_ns,0.193691
ltl,synth_cells,55142
ltl,timed_endpoints,72393
ltl,wire_length_um,3.97727e+06
ltl_eco,bench_fit_done_cycles,2510
ltl_eco,bench_pixels_per_cycle,2
ltl_eco,bench_result_latency_cycles,2800
ltl_eco,cell_area_um2,1.30946e+06
ltl_eco,core_area_um2,4.16262e+06
ltl_eco,die_area_um2,4.24826e+06
ltl_eco,excepted_endpoints,26500
ltl_eco,exceptions,15
ltl_eco,hold_slack_ns,0.045958
ltl_eco,max_delays_ns,10.4
ltl_eco,period_ns,7.4
ltl_eco,power_mw,39.5566
ltl_eco,setup_slack_ns,0.193691
ltl_eco,synth_cells,55708
ltl_eco,timed_endpoints,72645
ltl_eco,wire_length_um,4.02363e+06
