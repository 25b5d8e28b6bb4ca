name,figure,value
ltl,bench_fit_done_cycles,2510
ltl,bench_pixels_per_cycle,2
ltl,bench_result_latency_cycles,2800
ltl,cell_area_um2,1.29959e+06
ltl,core_area_um2,4.16262e+06
ltl,die_area_um2,4.24826e+06
ltl,excepted_endpoints,26384
ltl,exceptions,14
ltl,hold_slack_ns,0.058298
ltl,max_delays_ns,8.51
ltl,period_ns,8.51
ltl,power_mw,41.1773
ltl,setup_slack_ns,0.595779
ltl,synth_cells,55157
ltl,timed_endpoints,72247
ltl,wire_length_um,4.11279e+06
ltl_eco,bench_fit_done_cycles,2510
ltl_eco,bench_pixels_per_cycle,2
ltl_eco,bench_result_latency_cycles,2800
ltl_eco,cell_area_um2,1.29959e+06
ltl_eco,core_area_um2,4.16262e+06
ltl_eco,die_area_um2,4.24826e+06
ltl_eco,excepted_endpoints,26420
ltl_eco,exceptions,14
ltl_eco,hold_slack_ns,0.058632
ltl_eco,max_delays_ns,8.51
ltl_eco,period_ns,8.51
ltl_eco,power_mw,41.2531
ltl_eco,setup_slack_ns,0.595779
ltl_eco,synth_cells,55518
ltl_eco,timed_endpoints,72343
ltl_eco,wire_length_um,4.13186e+06
