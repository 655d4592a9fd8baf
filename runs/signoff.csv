name,figure,value
prx_channel,bench_cycles,2682
prx_channel,bench_loop_latency_p18,11
prx_channel,bench_symbols_per_cycle,18.0005
prx_channel,cell_area_um2,5900.77
prx_channel,core_area_um2,11512.1
prx_channel,die_area_um2,11747
prx_channel,excepted_endpoints,0
prx_channel,exceptions,2
prx_channel,hold_slack_ns,0.009963
prx_channel,period_ns,0.6776
prx_channel,power_mw,56.908
prx_channel,setup_slack_ns,0.018546
prx_channel,synth_cells,35458
prx_channel,timed_endpoints,19742
prx_channel,wire_length_um,207179
prx_channel_eco,bench_cycles,2609
prx_channel_eco,bench_loop_latency_p18,11
prx_channel_eco,bench_symbols_per_cycle,18.0005
prx_channel_eco,cell_area_um2,5892.11
prx_channel_eco,core_area_um2,11512.1
prx_channel_eco,die_area_um2,11747
prx_channel_eco,excepted_endpoints,0
prx_channel_eco,exceptions,2
prx_channel_eco,hold_slack_ns,0.01048
prx_channel_eco,period_ns,0.6776
prx_channel_eco,power_mw,56.3167
prx_channel_eco,setup_slack_ns,0.012025
prx_channel_eco,synth_cells,35696
prx_channel_eco,timed_endpoints,19554
prx_channel_eco,wire_length_um,200613
prx_top,bench_cycles,11139
prx_top,bench_symbols_per_cycle,144
prx_top,cell_area_um2,3672.08
prx_top,core_area_um2,113268
prx_top,die_area_um2,113268
prx_top,excepted_endpoints,486
prx_top,exceptions,10
prx_top,hold_slack_ns,0.00823
prx_top,max_delays_ns,0.6
prx_top,period_ns,0.6776
prx_top,power_mw,489.164
prx_top,setup_slack_ns,0.013576
prx_top,synth_cells,13357
prx_top,timed_endpoints,24528
prx_top,wire_length_um,226454
prx_top_eco,bench_cycles,11139
prx_top_eco,bench_symbols_per_cycle,144
prx_top_eco,cell_area_um2,4157.95
prx_top_eco,core_area_um2,113268
prx_top_eco,die_area_um2,113268
prx_top_eco,excepted_endpoints,486
prx_top_eco,exceptions,10
prx_top_eco,hold_slack_ns,0.010208
prx_top_eco,max_delays_ns,0.6
prx_top_eco,period_ns,0.6776
prx_top_eco,power_mw,489.602
prx_top_eco,setup_slack_ns,0.016224
prx_top_eco,synth_cells,13415
prx_top_eco,timed_endpoints,24528
prx_top_eco,wire_length_um,241540
