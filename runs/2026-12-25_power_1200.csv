# 1.2 GHz grade (release 1.4): power in the workload window at 768 cycles per event and 833.33 ps
# Run: the sign-off runs lsh_tile_1200, lsh_merge_1200 and lsh_builder_1200 of the clean 'make signoff' of commit 9765716,
# summed from their sign-off folders by 'make g1200-power-breakdown'.
# Power in the sign-off's workload window, in mW
# Written by checks/power_breakdown.py from the sign-off folders' power/instances.tsv.

level,copies,group,mw
lsh_tile,4,macro clock pins,5.750
lsh_tile,4,macro fixed estimate,19.840
lsh_tile,4,flops,5.210
lsh_tile,4,clock gates,0.096
lsh_tile,4,clock tree,2.326
lsh_tile,4,combinational,5.566
lsh_tile,4,leakage,0.682
lsh_tile,4,total,39.471
lsh_merge,1,macro clock pins,0.000
lsh_merge,1,macro fixed estimate,0.000
lsh_merge,1,flops,2.176
lsh_merge,1,clock gates,0.025
lsh_merge,1,clock tree,0.839
lsh_merge,1,combinational,1.006
lsh_merge,1,leakage,0.020
lsh_merge,1,total,4.067
lsh_builder,1,macro clock pins,0.000
lsh_builder,1,macro fixed estimate,0.000
lsh_builder,1,flops,1.191
lsh_builder,1,clock gates,0.014
lsh_builder,1,clock tree,0.743
lsh_builder,1,combinational,0.682
lsh_builder,1,leakage,0.011
lsh_builder,1,total,2.640

level,unit,mw
lsh_tile,u_result,10.820
lsh_tile,u_sorted,10.758
lsh_tile,(no unit: glue logic and buffers),7.969
lsh_tile,u_arrival,4.906
lsh_tile,u_window,4.193
lsh_tile,u_sort,0.254
lsh_tile,u_input,0.165
lsh_tile,u_table,0.114
lsh_tile,u_control,0.081
lsh_tile,(level's own registers),0.079
lsh_tile,u_prefix,0.073
lsh_tile,u_read,0.059
lsh_merge,(no unit: glue logic and buffers),1.859
lsh_merge,u_sort,0.903
lsh_merge,u_compact,0.502
lsh_merge,(level's own registers),0.294
lsh_merge,u_fifo,0.237
lsh_merge,u_keys,0.203
lsh_merge,u_issue,0.065
lsh_builder,(no unit: glue logic and buffers),1.434
lsh_builder,u_adj_output,0.357
lsh_builder,u_hit_input,0.264
lsh_builder,u_status,0.122
lsh_builder,u_config_copy0,0.075
lsh_builder,u_config_copy1,0.075
lsh_builder,u_config_copy3,0.075
lsh_builder,u_config_copy2,0.075
lsh_builder,u_event_sequencer,0.071
lsh_builder,u_hit_broadcast,0.038
lsh_builder,u_ring_station3,0.006
lsh_builder,u_ring_station0,0.006
lsh_builder,u_ring_station1,0.006
lsh_builder,u_ring_station2,0.006

group,top_total_mw
macro clock pins,23.00
macro fixed estimate,79.36
flops,24.21
clock gates,0.42
clock tree,10.89
combinational,23.95
leakage,2.76
total,164.59
# top in total: 4 x 39.47 + 4.07 + 2.64 = 164.59 mW
