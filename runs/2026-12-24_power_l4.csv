# Four-lane derivative (release 1.3.1): power in the workload window at 768 cycles per event
# Run: the sign-off runs lsh_tile_l4, lsh_merge_l4 and lsh_builder_l4 of the clean 'make signoff' of commit 9b4a9d7,
# summed from their sign-off folders by 'make l4-power-breakdown'.
# Power in the sign-off's workload window, in mW
# Written by checks/power_breakdown.py from the sign-off folders' power/instances.tsv.

level,copies,group,mw
lsh_tile,4,macro clock pins,5.356
lsh_tile,4,macro fixed estimate,18.500
lsh_tile,4,flops,4.914
lsh_tile,4,clock gates,0.090
lsh_tile,4,clock tree,2.244
lsh_tile,4,combinational,5.119
lsh_tile,4,leakage,0.679
lsh_tile,4,total,36.902
lsh_merge,1,macro clock pins,0.000
lsh_merge,1,macro fixed estimate,0.000
lsh_merge,1,flops,2.033
lsh_merge,1,clock gates,0.024
lsh_merge,1,clock tree,0.654
lsh_merge,1,combinational,0.956
lsh_merge,1,leakage,0.020
lsh_merge,1,total,3.687
lsh_builder,1,macro clock pins,0.000
lsh_builder,1,macro fixed estimate,0.000
lsh_builder,1,flops,1.114
lsh_builder,1,clock gates,0.013
lsh_builder,1,clock tree,0.694
lsh_builder,1,combinational,0.639
lsh_builder,1,leakage,0.011
lsh_builder,1,total,2.469

level,unit,mw
lsh_tile,u_result,10.109
lsh_tile,u_sorted,10.051
lsh_tile,(no unit: glue logic and buffers),7.434
lsh_tile,u_arrival,4.580
lsh_tile,u_window,3.945
lsh_tile,u_sort,0.246
lsh_tile,u_input,0.155
lsh_tile,u_table,0.107
lsh_tile,u_control,0.077
lsh_tile,(level's own registers),0.073
lsh_tile,u_prefix,0.068
lsh_tile,u_read,0.057
lsh_merge,(no unit: glue logic and buffers),1.623
lsh_merge,u_sort,0.840
lsh_merge,u_compact,0.480
lsh_merge,(level's own registers),0.271
lsh_merge,u_fifo,0.221
lsh_merge,u_keys,0.188
lsh_merge,u_issue,0.061
lsh_builder,(no unit: glue logic and buffers),1.342
lsh_builder,u_adj_output,0.334
lsh_builder,u_hit_input,0.247
lsh_builder,u_status,0.114
lsh_builder,u_config_copy0,0.070
lsh_builder,u_config_copy1,0.070
lsh_builder,u_config_copy3,0.070
lsh_builder,u_config_copy2,0.070
lsh_builder,u_event_sequencer,0.066
lsh_builder,u_hit_broadcast,0.035
lsh_builder,u_ring_station3,0.006
lsh_builder,u_ring_station0,0.006
lsh_builder,u_ring_station1,0.006
lsh_builder,u_ring_station2,0.006

group,top_total_mw
macro clock pins,21.42
macro fixed estimate,74.00
flops,22.80
clock gates,0.40
clock tree,10.32
combinational,22.07
leakage,2.74
total,153.76
# top in total: 4 x 36.90 + 3.69 + 2.47 = 153.76 mW
