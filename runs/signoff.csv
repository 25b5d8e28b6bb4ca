name,figure,value
ltl,bench_fit_done_cycles,2510
ltl,bench_pixels_per_cycle,2
ltl,bench_result_latency_cycles,2800
ltl,cell_area_um2,1.41282e+06
ltl,core_area_um2,4.32652e+06
ltl,die_area_um2,4.41381e+06
ltl,excepted_endpoints,28358
ltl,exceptions,14
ltl,hold_slack_ns,0.065819
ltl,max_delays_ns,8.51
ltl,period_ns,8.51
ltl,power_mw,44.6633
ltl,setup_slack_ns,0.765846
ltl,synth_cells,59352
ltl,timed_endpoints,78083
ltl,wire_length_um,4.21467e+06
