name,figure,value
cab_part,bench_latency_max_cycles,28
cab_part,bench_single_cycles_per_event,3
cab_part,bench_spread_cycles_per_event,2
cab_part,cell_area_um2,3214.22
cab_part,core_area_um2,17312.6
cab_part,die_area_um2,17906.6
cab_part,excepted_endpoints,0
cab_part,exceptions,2
cab_part,hold_slack_ns,0.008968
cab_part,period_ns,1.176
cab_part,power_mw,19.8175
cab_part,setup_slack_ns,0.030017
cab_part,synth_cells,15847
cab_part,timed_endpoints,29106
cab_part,wire_length_um,177495
cab_part_1g,bench_latency_max_cycles,28
cab_part_1g,bench_single_cycles_per_event,3
cab_part_1g,bench_spread_cycles_per_event,2
cab_part_1g,cell_area_um2,3193.11
cab_part_1g,core_area_um2,17312.6
cab_part_1g,die_area_um2,17906.6
cab_part_1g,excepted_endpoints,0
cab_part_1g,exceptions,2
cab_part_1g,hold_slack_ns,0.009692
cab_part_1g,period_ns,1
cab_part_1g,power_mw,23.2164
cab_part_1g,setup_slack_ns,0.042736
cab_part_1g,synth_cells,16690
cab_part_1g,timed_endpoints,29184
cab_part_1g,wire_length_um,163389
cab_top,bench_latency_max_cycles,28
cab_top,bench_single_cycles_per_event,3
cab_top,bench_spread_cycles_per_event,2
cab_top,cell_area_um2,3367.05
cab_top,core_area_um2,103366
cab_top,die_area_um2,104845
cab_top,excepted_endpoints,288
cab_top,exceptions,20
cab_top,hold_slack_ns,0.014009
cab_top,max_delays_ns,1.176
cab_top,period_ns,1.176
cab_top,power_mw,99.4478
cab_top,setup_slack_ns,0.08838
cab_top,synth_cells,15188
cab_top,timed_endpoints,29367
cab_top,wire_length_um,228988
cab_top_1g,bench_latency_max_cycles,28
cab_top_1g,bench_republish_result_extra_wait_max_cycles,2
cab_top_1g,bench_republish_wait_max_slots,17
cab_top_1g,bench_single_cycles_per_event,3
cab_top_1g,bench_spread_cycles_per_event,2
cab_top_1g,cell_area_um2,3597.45
cab_top_1g,core_area_um2,103366
cab_top_1g,die_area_um2,104845
cab_top_1g,excepted_endpoints,267
cab_top_1g,exceptions,20
cab_top_1g,hold_slack_ns,0.013279
cab_top_1g,max_delays_ns,1
cab_top_1g,period_ns,1
cab_top_1g,power_mw,117.222
cab_top_1g,setup_slack_ns,0.015376
cab_top_1g,synth_cells,16098
cab_top_1g,timed_endpoints,30525
cab_top_1g,wire_length_um,240913
cab_top_1g_eco,bench_latency_max_cycles,28
cab_top_1g_eco,bench_republish_result_extra_wait_max_cycles,2
cab_top_1g_eco,bench_republish_wait_max_slots,17
cab_top_1g_eco,bench_single_cycles_per_event,3
cab_top_1g_eco,bench_spread_cycles_per_event,2
cab_top_1g_eco,cell_area_um2,3597.45
cab_top_1g_eco,core_area_um2,103366
cab_top_1g_eco,die_area_um2,104845
cab_top_1g_eco,excepted_endpoints,267
cab_top_1g_eco,exceptions,20
cab_top_1g_eco,hold_slack_ns,0.013279
cab_top_1g_eco,max_delays_ns,1
cab_top_1g_eco,period_ns,1
cab_top_1g_eco,power_mw,117.222
cab_top_1g_eco,setup_slack_ns,0.012481
cab_top_1g_eco,synth_cells,16010
cab_top_1g_eco,timed_endpoints,30528
cab_top_1g_eco,wire_length_um,241316
cab_top_eco,bench_latency_max_cycles,28
cab_top_eco,bench_republish_result_extra_wait_max_cycles,2
cab_top_eco,bench_republish_wait_max_slots,17
cab_top_eco,bench_single_cycles_per_event,3
cab_top_eco,bench_spread_cycles_per_event,2
cab_top_eco,cell_area_um2,3495.92
cab_top_eco,core_area_um2,103366
cab_top_eco,die_area_um2,104845
cab_top_eco,excepted_endpoints,288
cab_top_eco,exceptions,20
cab_top_eco,hold_slack_ns,0.014063
cab_top_eco,max_delays_ns,1.176
cab_top_eco,period_ns,1.176
cab_top_eco,power_mw,99.6944
cab_top_eco,setup_slack_ns,0.059341
cab_top_eco,synth_cells,16049
cab_top_eco,timed_endpoints,30267
cab_top_eco,wire_length_um,247274
