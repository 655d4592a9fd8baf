name,figure,value
prx_channel,bench_cycles,2609
prx_channel,bench_loop_latency_p18,11
prx_channel,bench_symbols_per_cycle,18.0005
prx_channel,cell_area_um2,5873.76
prx_channel,core_area_um2,11512.1
prx_channel,die_area_um2,11747
prx_channel,excepted_endpoints,0
prx_channel,exceptions,2
prx_channel,hold_slack_ns,0.010433
prx_channel,period_ns,0.6776
prx_channel,power_mw,56.2828
prx_channel,setup_slack_ns,0.023791
prx_channel,synth_cells,35477
prx_channel,timed_endpoints,19550
prx_channel,wire_length_um,197431
prx_top,bench_cycles,16878
prx_top,cell_area_um2,4134.67
prx_top,core_area_um2,113268
prx_top,die_area_um2,113268
prx_top,excepted_endpoints,486
prx_top,exceptions,10
prx_top,hold_slack_ns,0.018397
prx_top,max_delays_ns,0.6
prx_top,period_ns,0.6776
prx_top,power_mw,489.455
prx_top,setup_slack_ns,0.009021
prx_top,synth_cells,13408
prx_top,timed_endpoints,24528
prx_top,wire_length_um,236286
