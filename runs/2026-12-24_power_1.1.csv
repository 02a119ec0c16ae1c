# Release 1.1 (commit 9ab9068): power in the workload window, with the clock gates
# Run: the whole sign-off runs of lsh_tile, lsh_merge and lsh_builder in the clean 'make signoff' of 9ab9068
# (THREADS=8), summed from their sign-off folders by 'make power-breakdown'.
# Power in the sign-off's workload window, in mW
# Written by checks/power_breakdown.py from the sign-off folders' power/instances.tsv.

level,copies,group,mw
lsh_tile,4,macro clock pins,4.140
lsh_tile,4,macro fixed estimate,18.500
lsh_tile,4,flops,4.106
lsh_tile,4,clock gates,0.077
lsh_tile,4,clock tree,1.958
lsh_tile,4,combinational,4.054
lsh_tile,4,leakage,0.669
lsh_tile,4,total,33.504
lsh_merge,1,macro clock pins,0.000
lsh_merge,1,macro fixed estimate,0.000
lsh_merge,1,flops,1.606
lsh_merge,1,clock gates,0.022
lsh_merge,1,clock tree,0.543
lsh_merge,1,combinational,0.743
lsh_merge,1,leakage,0.020
lsh_merge,1,total,2.934
lsh_builder,1,macro clock pins,0.000
lsh_builder,1,macro fixed estimate,0.000
lsh_builder,1,flops,1.008
lsh_builder,1,clock gates,0.012
lsh_builder,1,clock tree,0.658
lsh_builder,1,combinational,0.496
lsh_builder,1,leakage,0.011
lsh_builder,1,total,2.184

level,unit,mw
lsh_tile,u_result,9.687
lsh_tile,u_sorted,9.643
lsh_tile,(no unit: glue logic and buffers),6.075
lsh_tile,u_arrival,4.146
lsh_tile,u_window,3.263
lsh_tile,u_sort,0.200
lsh_tile,u_input,0.140
lsh_tile,u_table,0.083
lsh_tile,u_control,0.076
lsh_tile,(level's own registers),0.073
lsh_tile,u_prefix,0.068
lsh_tile,u_read,0.049
lsh_merge,(no unit: glue logic and buffers),1.300
lsh_merge,u_sort,0.656
lsh_merge,u_compact,0.375
lsh_merge,(level's own registers),0.215
lsh_merge,u_fifo,0.177
lsh_merge,u_keys,0.148
lsh_merge,u_issue,0.061
lsh_builder,(no unit: glue logic and buffers),1.164
lsh_builder,u_adj_output,0.267
lsh_builder,u_hit_input,0.213
lsh_builder,u_status,0.113
lsh_builder,u_config_copy0,0.070
lsh_builder,u_config_copy1,0.070
lsh_builder,u_config_copy3,0.070
lsh_builder,u_config_copy2,0.070
lsh_builder,u_event_sequencer,0.066
lsh_builder,u_hit_broadcast,0.029
lsh_builder,u_ring_station3,0.006
lsh_builder,u_ring_station0,0.006
lsh_builder,u_ring_station1,0.006
lsh_builder,u_ring_station2,0.006

group,top_total_mw
macro clock pins,16.56
macro fixed estimate,74.00
flops,19.04
clock gates,0.34
clock tree,9.04
combinational,17.46
leakage,2.71
total,139.13
# top in total: 4 x 33.50 + 2.93 + 2.18 = 139.13 mW
