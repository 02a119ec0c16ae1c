# Release 1.0.1 (commit e3cf014): power in the workload window, before clock gating
# Run: signoff run signoff/LEVEL.toml --only power,ir at each level, on a build whose final DEFs equal
# those of the clean build of e3cf014 byte for byte, under the limits with the traffic window.
# Power in the sign-off's workload window, in mW
# Written by checks/power_breakdown.py from the sign-off folders' power/instances.tsv.

level,copies,group,mw
lsh_tile,4,macro clock pins,15.142
lsh_tile,4,macro fixed estimate,18.500
lsh_tile,4,flops,8.238
lsh_tile,4,clock gates,0.001
lsh_tile,4,clock tree,2.737
lsh_tile,4,combinational,3.529
lsh_tile,4,leakage,0.672
lsh_tile,4,total,48.818
lsh_merge,1,macro clock pins,0.000
lsh_merge,1,macro fixed estimate,0.000
lsh_merge,1,flops,7.071
lsh_merge,1,clock gates,0.000
lsh_merge,1,clock tree,2.316
lsh_merge,1,combinational,0.765
lsh_merge,1,leakage,0.016
lsh_merge,1,total,10.168
lsh_builder,1,macro clock pins,0.000
lsh_builder,1,macro fixed estimate,0.000
lsh_builder,1,flops,3.088
lsh_builder,1,clock gates,0.000
lsh_builder,1,clock tree,1.353
lsh_builder,1,combinational,0.642
lsh_builder,1,leakage,0.012
lsh_builder,1,total,5.095

level,unit,mw
lsh_tile,u_result,14.426
lsh_tile,u_sorted,14.306
lsh_tile,(no unit: logic, clock tree, buffers),6.331
lsh_tile,u_arrival,5.963
lsh_tile,u_window,5.590
lsh_tile,u_table,0.659
lsh_tile,u_sort,0.523
lsh_tile,u_input,0.518
lsh_tile,u_prefix,0.237
lsh_tile,u_read,0.115
lsh_tile,u_control,0.077
lsh_tile,(level's own registers),0.073
lsh_merge,(no unit: logic, clock tree, buffers),3.092
lsh_merge,u_fifo,2.803
lsh_merge,u_sort,2.013
lsh_merge,u_compact,1.090
lsh_merge,(level's own registers),0.658
lsh_merge,u_keys,0.450
lsh_merge,u_issue,0.061
lsh_builder,(no unit: logic, clock tree, buffers),2.006
lsh_builder,u_adj_output,1.860
lsh_builder,u_hit_input,0.646
lsh_builder,u_status,0.114
lsh_builder,u_config_copy3,0.070
lsh_builder,u_config_copy1,0.070
lsh_builder,u_config_copy2,0.070
lsh_builder,u_config_copy0,0.070
lsh_builder,u_hit_broadcast,0.070
lsh_builder,u_event_sequencer,0.066
lsh_builder,u_ring_station0,0.006
lsh_builder,u_ring_station2,0.006
lsh_builder,u_ring_station3,0.006
lsh_builder,u_ring_station1,0.006

group,top_total_mw
macro clock pins,60.57
macro fixed estimate,74.00
flops,43.11
clock gates,0.00
clock tree,14.62
combinational,15.52
leakage,2.72
total,210.54
# top in total: 4 x 48.82 + 10.17 + 5.09 = 210.54 mW
