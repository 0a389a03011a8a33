name,figure,value
zte,bench_cycles,72085
zte,bench_latency_cycles,8
zte,bench_screen_cycles,256
zte,bench_workload_end_ns,873301
zte,bench_workload_start_ns,854684
zte,cell_area_um2,170494
zte,core_area_um2,5.42179e+06
zte,die_area_um2,5.48309e+06
zte,excepted_endpoints,2094
zte,exceptions,8
zte,hold_slack_ns,0.024116
zte,max_delays_ns,52.121
zte,period_ns,12.121
zte,power_mw,230.432
zte,setup_slack_ns,0.361444
zte,synth_cells,3602
zte,timed_endpoints,10399
zte,wire_length_um,3.64323e+06
zte_channel,bench_cycles,6161
zte_channel,bench_screen_cycles,256
zte_channel,cell_area_um2,156277
zte_channel,core_area_um2,352503
zte_channel,die_area_um2,359685
zte_channel,excepted_endpoints,0
zte_channel,exceptions,2
zte_channel,hold_slack_ns,0.073189
zte_channel,period_ns,12.121
zte_channel,power_mw,30.5967
zte_channel,setup_slack_ns,0.445319
zte_channel,synth_cells,17935
zte_channel,timed_endpoints,8114
zte_channel,wire_length_um,1.08443e+06
