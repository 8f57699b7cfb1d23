name,figure,value
cab_part,bench_latency_max_cycles,28
cab_part,bench_single_cycles_per_event,3
cab_part,bench_spread_cycles_per_event,2
cab_part,cell_area_um2,3217.21
cab_part,core_area_um2,17312.6
cab_part,die_area_um2,17906.6
cab_part,excepted_endpoints,0
cab_part,exceptions,2
cab_part,hold_slack_ns,0.008105
cab_part,period_ns,1.176
cab_part,power_mw,19.8307
cab_part,setup_slack_ns,0.034702
cab_part,synth_cells,15781
cab_part,timed_endpoints,29100
cab_part,wire_length_um,165377
cab_top,bench_latency_max_cycles,28
cab_top,bench_single_cycles_per_event,3
cab_top,bench_spread_cycles_per_event,2
cab_top,cell_area_um2,3381.29
cab_top,core_area_um2,103366
cab_top,die_area_um2,104845
cab_top,excepted_endpoints,252
cab_top,exceptions,20
cab_top,hold_slack_ns,0.002675
cab_top,max_delays_ns,1.176
cab_top,period_ns,1.176
cab_top,power_mw,99.4293
cab_top,setup_slack_ns,0.107804
cab_top,synth_cells,15128
cab_top,timed_endpoints,29353
cab_top,wire_length_um,217508
