name,figure,value
rsmp,bench_block_points,48
rsmp,bench_input_rate,1.125
rsmp,bench_latency_cycles,181
rsmp,bench_load_end_ns,1752
rsmp,bench_load_start_ns,45
rsmp,bench_output_rate,1.5
rsmp,cell_area_um2,17465.2
rsmp,core_area_um2,28441.9
rsmp,die_area_um2,30254.5
rsmp,excepted_endpoints,1022
rsmp,exceptions,18
rsmp,hold_slack_ns,0.00802
rsmp,input_rate_scaled,1.5
rsmp,max_delays_ns,13
rsmp,output_rate_scaled,2
rsmp,period_ns,1
rsmp,power_mw,84.7413
rsmp,setup_slack_ns,0.009395
rsmp,synth_cells,114892
rsmp,timed_endpoints,60352
rsmp,wire_length_um,504654
rsmp_carry,bench_block_points,48
rsmp_carry,bench_input_rate,1.125
rsmp_carry,bench_latency_cycles,181
rsmp_carry,bench_load_end_ns,1752
rsmp_carry,bench_load_start_ns,45
rsmp_carry,bench_output_rate,1.5
rsmp_carry,cell_area_um2,17464.1
rsmp_carry,core_area_um2,28441.9
rsmp_carry,die_area_um2,30254.5
rsmp_carry,excepted_endpoints,1022
rsmp_carry,exceptions,18
rsmp_carry,hold_slack_ns,0.008041
rsmp_carry,input_rate_scaled,1.5
rsmp_carry,max_delays_ns,13
rsmp_carry,output_rate_scaled,2
rsmp_carry,period_ns,1
rsmp_carry,power_mw,84.7413
rsmp_carry,setup_slack_ns,0.009395
rsmp_carry,synth_cells,114889
rsmp_carry,timed_endpoints,60346
rsmp_carry,wire_length_um,504641
rsmp_leak,bench_block_points,48
rsmp_leak,bench_input_rate,1.125
rsmp_leak,bench_latency_cycles,181
rsmp_leak,bench_load_end_ns,1752
rsmp_leak,bench_load_start_ns,45
rsmp_leak,bench_output_rate,1.5
rsmp_leak,cell_area_um2,17049.5
rsmp_leak,cell_leakage_power_mw,0.143012
rsmp_leak,core_area_um2,28441.9
rsmp_leak,die_area_um2,30254.5
rsmp_leak,excepted_endpoints,1034
rsmp_leak,exceptions,18
rsmp_leak,hold_slack_ns,0.00865
rsmp_leak,input_rate_scaled,1.5
rsmp_leak,leakage_of_release_1_1,0.89799
rsmp_leak,max_delays_ns,13
rsmp_leak,output_rate_scaled,2
rsmp_leak,period_ns,1
rsmp_leak,power_mw,82.4046
rsmp_leak,setup_slack_ns,0.011585
rsmp_leak,synth_cells,115097
rsmp_leak,timed_endpoints,60436
rsmp_leak,wire_length_um,496099
