name,figure,value
rru,bench_cycles,4484
rru,bench_egress_gbps,544
rru,bench_plane_latency_after_p0_count,401
rru,bench_plane_latency_after_p0_max,119
rru,bench_plane_latency_after_p0_sum,17009
rru,bench_plane_latency_after_p1_count,422
rru,bench_plane_latency_after_p1_max,87
rru,bench_plane_latency_after_p1_sum,13971
rru,bench_plane_latency_after_p2_count,420
rru,bench_plane_latency_after_p2_max,123
rru,bench_plane_latency_after_p2_sum,20384
rru,bench_plane_latency_after_p3_count,432
rru,bench_plane_latency_after_p3_max,116
rru,bench_plane_latency_after_p3_sum,22891
rru,bench_plane_latency_after_p4_count,381
rru,bench_plane_latency_after_p4_max,88
rru,bench_plane_latency_after_p4_sum,13046
rru,bench_plane_latency_after_p5_count,70
rru,bench_plane_latency_after_p5_max,87
rru,bench_plane_latency_after_p5_sum,3491
rru,bench_plane_latency_after_p6_count,399
rru,bench_plane_latency_after_p6_max,97
rru,bench_plane_latency_after_p6_sum,17274
rru,bench_plane_latency_after_p7_count,413
rru,bench_plane_latency_after_p7_max,142
rru,bench_plane_latency_after_p7_sum,30279
rru,bench_plane_latency_before_p0_count,67
rru,bench_plane_latency_before_p0_max,70
rru,bench_plane_latency_before_p0_sum,2411
rru,bench_plane_latency_before_p1_count,74
rru,bench_plane_latency_before_p1_max,87
rru,bench_plane_latency_before_p1_sum,3473
rru,bench_plane_latency_before_p2_count,71
rru,bench_plane_latency_before_p2_max,83
rru,bench_plane_latency_before_p2_sum,4256
rru,bench_plane_latency_before_p3_count,69
rru,bench_plane_latency_before_p3_max,75
rru,bench_plane_latency_before_p3_sum,2866
rru,bench_plane_latency_before_p4_count,72
rru,bench_plane_latency_before_p4_max,88
rru,bench_plane_latency_before_p4_sum,4066
rru,bench_plane_latency_before_p5_count,70
rru,bench_plane_latency_before_p5_max,87
rru,bench_plane_latency_before_p5_sum,3491
rru,bench_plane_latency_before_p6_count,65
rru,bench_plane_latency_before_p6_max,62
rru,bench_plane_latency_before_p6_sum,2296
rru,bench_plane_latency_before_p7_count,49
rru,bench_plane_latency_before_p7_max,54
rru,bench_plane_latency_before_p7_sum,1536
rru,bench_reroute_cycles,260
rru,bench_rx_gbps,544
rru,bench_rx_single_gbps,544
rru,bench_same_dest_gap_cycles,1
rru,bench_tx_to_egress_cycles,6
rru,bench_tx_to_egress_reroute_cycles,8
rru,cell_area_um2,21768.2
rru,core_area_um2,94278.7
rru,die_area_um2,97555.9
rru,excepted_endpoints,0
rru,exceptions,2
rru,hold_slack_ns,-0.118012
rru,period_ns,0.941
rru,power_mw,109.867
rru,setup_slack_ns,-0.170344
rru,synth_cells,122571
rru,timed_endpoints,104800
rru,wire_length_um,2.30154e+06
