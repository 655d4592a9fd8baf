name,figure,value
prx_channel,bench_loop_latency_pointer_1,12
prx_channel,bench_loop_latency_pointer_20,11
prx_channel,bench_symbols_per_cycle,18
prx_channel,cell_area_um2,5839.09
prx_channel,core_area_um2,11512.1
prx_channel,die_area_um2,11747
prx_channel,excepted_endpoints,0
prx_channel,exceptions,2
prx_channel,hold_slack_ns,0.009921
prx_channel,period_ns,0.6776
prx_channel,power_mw,56.2921
prx_channel,setup_slack_ns,0.016044
prx_channel,synth_cells,35655
prx_channel,timed_endpoints,19454
prx_channel,wire_length_um,190681
prx_top,bench_cycles,8696
prx_top,bench_symbols_per_cycle,144
prx_top,cell_area_um2,3787.81
prx_top,core_area_um2,125459
prx_top,die_area_um2,125459
prx_top,excepted_endpoints,476
prx_top,exceptions,10
prx_top,hold_slack_ns,0.007249
prx_top,max_delays_ns,0.6
prx_top,period_ns,0.6776
prx_top,power_mw,488.546
prx_top,setup_slack_ns,0.010603
prx_top,synth_cells,10064
prx_top,timed_endpoints,23070
prx_top,wire_length_um,232518
