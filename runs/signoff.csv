name,figure,value
rsmp,bench_block_points,48
rsmp,bench_input_rate,1.125
rsmp,bench_latency_cycles,181
rsmp,bench_load_end_ns,1752
rsmp,bench_load_start_ns,45
rsmp,bench_output_rate,1.5
rsmp,cell_area_um2,17130.5
rsmp,core_area_um2,31811.7
rsmp,die_area_um2,33727.1
rsmp,excepted_endpoints,1024
rsmp,exceptions,18
rsmp,hold_slack_ns,0.005168
rsmp,input_rate_scaled,1.5
rsmp,max_delays_ns,13
rsmp,output_rate_scaled,2
rsmp,period_ns,1
rsmp,power_mw,83.8982
rsmp,setup_slack_ns,-0.011555
rsmp,synth_cells,115247
rsmp,timed_endpoints,60498
rsmp,wire_length_um,498006
