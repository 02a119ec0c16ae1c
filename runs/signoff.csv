name,figure,value
lsh_builder,aspect_ratio,2.50091
lsh_builder,bench_cycles,14578
lsh_builder,bench_cycles_per_event,1024
lsh_builder,bench_lanes,3
lsh_builder,bench_traffic_end_ns,12999
lsh_builder,bench_traffic_start_ns,4905
lsh_builder,cell_area_um2,1793.91
lsh_builder,core_area_um2,77597.7
lsh_builder,die_area_um2,78936.5
lsh_builder,event_overhead_cycles,0
lsh_builder,excepted_endpoints,1042
lsh_builder,exceptions,10
lsh_builder,hold_slack_ns,0.010435
lsh_builder,max_delays_ns,10.8929
lsh_builder,period_ns,0.892857
lsh_builder,power_mw,139.134
lsh_builder,setup_slack_ns,0.064263
lsh_builder,synth_cells,6442
lsh_builder,timed_endpoints,12773
lsh_builder,wire_length_um,106410
lsh_builder_1200,aspect_ratio,2.50091
lsh_builder_1200,bench_cycles,12910
lsh_builder_1200,bench_cycles_per_event,768
lsh_builder_1200,bench_lanes,4
lsh_builder_1200,bench_traffic_end_ns,10742
lsh_builder_1200,bench_traffic_start_ns,4904
lsh_builder_1200,cell_area_um2,1793.91
lsh_builder_1200,core_area_um2,77597.7
lsh_builder_1200,die_area_um2,78936.5
lsh_builder_1200,event_overhead_cycles,0
lsh_builder_1200,excepted_endpoints,1042
lsh_builder_1200,exceptions,10
lsh_builder_1200,hold_slack_ns,0.010435
lsh_builder_1200,max_delays_ns,10.8333
lsh_builder_1200,period_ns,0.83333
lsh_builder_1200,power_mw,164.59
lsh_builder_1200,setup_slack_ns,0.004736
lsh_builder_1200,synth_cells,6442
lsh_builder_1200,timed_endpoints,12773
lsh_builder_1200,wire_length_um,106410
lsh_builder_eco,aspect_ratio,2.50091
lsh_builder_eco,bench_cycles,14578
lsh_builder_eco,bench_cycles_per_event,1024
lsh_builder_eco,bench_lanes,3
lsh_builder_eco,bench_traffic_end_ns,12999
lsh_builder_eco,bench_traffic_start_ns,4905
lsh_builder_eco,cell_area_um2,1793.91
lsh_builder_eco,core_area_um2,77597.7
lsh_builder_eco,die_area_um2,78936.5
lsh_builder_eco,event_overhead_cycles,0
lsh_builder_eco,excepted_endpoints,1042
lsh_builder_eco,exceptions,10
lsh_builder_eco,hold_slack_ns,0.010435
lsh_builder_eco,max_delays_ns,10.8929
lsh_builder_eco,period_ns,0.892857
lsh_builder_eco,power_mw,139.31
lsh_builder_eco,setup_slack_ns,0.064263
lsh_builder_eco,synth_cells,6442
lsh_builder_eco,timed_endpoints,12773
lsh_builder_eco,wire_length_um,106410
lsh_builder_l4,aspect_ratio,2.50091
lsh_builder_l4,bench_cycles,12519
lsh_builder_l4,bench_cycles_per_event,768
lsh_builder_l4,bench_lanes,4
lsh_builder_l4,bench_traffic_end_ns,11160
lsh_builder_l4,bench_traffic_start_ns,4905
lsh_builder_l4,cell_area_um2,1793.91
lsh_builder_l4,core_area_um2,77597.7
lsh_builder_l4,die_area_um2,78936.5
lsh_builder_l4,event_overhead_cycles,0
lsh_builder_l4,excepted_endpoints,1042
lsh_builder_l4,exceptions,10
lsh_builder_l4,hold_slack_ns,0.010435
lsh_builder_l4,max_delays_ns,10.8929
lsh_builder_l4,period_ns,0.892857
lsh_builder_l4,power_mw,153.763
lsh_builder_l4,setup_slack_ns,0.064263
lsh_builder_l4,synth_cells,6442
lsh_builder_l4,timed_endpoints,12773
lsh_builder_l4,wire_length_um,106410
lsh_builder_metal,aspect_ratio,2.50091
lsh_builder_metal,bench_cycles,14578
lsh_builder_metal,bench_cycles_per_event,1024
lsh_builder_metal,bench_lanes,3
lsh_builder_metal,bench_traffic_end_ns,12999
lsh_builder_metal,bench_traffic_start_ns,4905
lsh_builder_metal,cell_area_um2,1793.91
lsh_builder_metal,core_area_um2,77597.7
lsh_builder_metal,die_area_um2,78936.5
lsh_builder_metal,event_overhead_cycles,0
lsh_builder_metal,excepted_endpoints,1042
lsh_builder_metal,exceptions,10
lsh_builder_metal,hold_slack_ns,0.010435
lsh_builder_metal,max_delays_ns,10.8929
lsh_builder_metal,period_ns,0.892857
lsh_builder_metal,power_mw,139.41
lsh_builder_metal,setup_slack_ns,0.064263
lsh_builder_metal,synth_cells,6442
lsh_builder_metal,timed_endpoints,12773
lsh_builder_metal,wire_length_um,106410
lsh_merge,bench_cycles,14578
lsh_merge,bench_cycles_per_event,1024
lsh_merge,bench_lanes,3
lsh_merge,bench_traffic_end_ns,12999
lsh_merge,bench_traffic_start_ns,4905
lsh_merge,cell_area_um2,3121.18
lsh_merge,core_area_um2,5606.43
lsh_merge,die_area_um2,6020.03
lsh_merge,excepted_endpoints,8
lsh_merge,exceptions,4
lsh_merge,hold_slack_ns,0.00811
lsh_merge,period_ns,0.892857
lsh_merge,power_mw,2.93397
lsh_merge,setup_slack_ns,0.010252
lsh_merge,synth_cells,15027
lsh_merge,timed_endpoints,20784
lsh_merge,wire_length_um,107405
lsh_merge_1200,bench_cycles,12910
lsh_merge_1200,bench_cycles_per_event,768
lsh_merge_1200,bench_lanes,4
lsh_merge_1200,bench_traffic_end_ns,10742
lsh_merge_1200,bench_traffic_start_ns,4904
lsh_merge_1200,cell_area_um2,3225.08
lsh_merge_1200,core_area_um2,5606.43
lsh_merge_1200,die_area_um2,6020.03
lsh_merge_1200,excepted_endpoints,8
lsh_merge_1200,exceptions,4
lsh_merge_1200,hold_slack_ns,0.007063
lsh_merge_1200,period_ns,0.83333
lsh_merge_1200,power_mw,4.06678
lsh_merge_1200,setup_slack_ns,0.01139
lsh_merge_1200,synth_cells,15148
lsh_merge_1200,timed_endpoints,20784
lsh_merge_1200,wire_length_um,111164
lsh_merge_l4,bench_cycles,12519
lsh_merge_l4,bench_cycles_per_event,768
lsh_merge_l4,bench_lanes,4
lsh_merge_l4,bench_traffic_end_ns,11160
lsh_merge_l4,bench_traffic_start_ns,4905
lsh_merge_l4,cell_area_um2,3121.18
lsh_merge_l4,core_area_um2,5606.43
lsh_merge_l4,die_area_um2,6020.03
lsh_merge_l4,excepted_endpoints,8
lsh_merge_l4,exceptions,4
lsh_merge_l4,hold_slack_ns,0.00811
lsh_merge_l4,period_ns,0.892857
lsh_merge_l4,power_mw,3.68709
lsh_merge_l4,setup_slack_ns,0.010252
lsh_merge_l4,synth_cells,15027
lsh_merge_l4,timed_endpoints,20784
lsh_merge_l4,wire_length_um,107405
lsh_tile,bench_cycles,14578
lsh_tile,bench_cycles_per_event,1024
lsh_tile,bench_lanes,3
lsh_tile,bench_traffic_end_ns,12999
lsh_tile,bench_traffic_start_ns,4905
lsh_tile,cell_area_um2,4679.93
lsh_tile,core_area_um2,13560.5
lsh_tile,die_area_um2,14086.2
lsh_tile,excepted_endpoints,8
lsh_tile,exceptions,4
lsh_tile,hold_slack_ns,0.007406
lsh_tile,period_ns,0.892857
lsh_tile,power_mw,33.5041
lsh_tile,setup_slack_ns,0.010195
lsh_tile,synth_cells,24449
lsh_tile,timed_endpoints,23630
lsh_tile,wire_length_um,207067
lsh_tile_1200,bench_cycles,12910
lsh_tile_1200,bench_cycles_per_event,768
lsh_tile_1200,bench_lanes,4
lsh_tile_1200,bench_traffic_end_ns,10742
lsh_tile_1200,bench_traffic_start_ns,4904
lsh_tile_1200,cell_area_um2,5127.71
lsh_tile_1200,core_area_um2,13560.5
lsh_tile_1200,die_area_um2,14086.2
lsh_tile_1200,excepted_endpoints,8
lsh_tile_1200,exceptions,4
lsh_tile_1200,hold_slack_ns,0.010704
lsh_tile_1200,period_ns,0.83333
lsh_tile_1200,power_mw,39.4709
lsh_tile_1200,setup_slack_ns,0.009604
lsh_tile_1200,synth_cells,27145
lsh_tile_1200,timed_endpoints,25346
lsh_tile_1200,wire_length_um,227266
lsh_tile_eco,bench_cycles,14578
lsh_tile_eco,bench_cycles_per_event,1024
lsh_tile_eco,bench_lanes,3
lsh_tile_eco,bench_traffic_end_ns,12999
lsh_tile_eco,bench_traffic_start_ns,4905
lsh_tile_eco,cell_area_um2,4715.43
lsh_tile_eco,core_area_um2,13560.5
lsh_tile_eco,die_area_um2,14086.2
lsh_tile_eco,excepted_endpoints,8
lsh_tile_eco,exceptions,4
lsh_tile_eco,hold_slack_ns,0.008109
lsh_tile_eco,period_ns,0.892857
lsh_tile_eco,power_mw,33.5484
lsh_tile_eco,setup_slack_ns,0.00769
lsh_tile_eco,synth_cells,24654
lsh_tile_eco,timed_endpoints,23630
lsh_tile_eco,wire_length_um,213798
lsh_tile_l4,bench_cycles,12519
lsh_tile_l4,bench_cycles_per_event,768
lsh_tile_l4,bench_lanes,4
lsh_tile_l4,bench_traffic_end_ns,11160
lsh_tile_l4,bench_traffic_start_ns,4905
lsh_tile_l4,cell_area_um2,5104.76
lsh_tile_l4,core_area_um2,13560.5
lsh_tile_l4,die_area_um2,14086.2
lsh_tile_l4,excepted_endpoints,8
lsh_tile_l4,exceptions,4
lsh_tile_l4,hold_slack_ns,0.007595
lsh_tile_l4,period_ns,0.892857
lsh_tile_l4,power_mw,36.9018
lsh_tile_l4,setup_slack_ns,0.009988
lsh_tile_l4,synth_cells,27073
lsh_tile_l4,timed_endpoints,25346
lsh_tile_l4,wire_length_um,234198
lsh_tile_metal,bench_cycles,14578
lsh_tile_metal,bench_cycles_per_event,1024
lsh_tile_metal,bench_lanes,3
lsh_tile_metal,bench_traffic_end_ns,12999
lsh_tile_metal,bench_traffic_start_ns,4905
lsh_tile_metal,cell_area_um2,4715.43
lsh_tile_metal,core_area_um2,13560.5
lsh_tile_metal,die_area_um2,14086.2
lsh_tile_metal,excepted_endpoints,8
lsh_tile_metal,exceptions,4
lsh_tile_metal,hold_slack_ns,0.007061
lsh_tile_metal,period_ns,0.892857
lsh_tile_metal,power_mw,33.5734
lsh_tile_metal,setup_slack_ns,0.006229
lsh_tile_metal,synth_cells,24752
lsh_tile_metal,timed_endpoints,23630
lsh_tile_metal,wire_length_um,218594
