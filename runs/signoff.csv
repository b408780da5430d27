name,figure,value
rru,bench_cycles,4484
rru,bench_egress_gbps,544
rru,bench_reroute_cycles,260
rru,bench_rx_gbps,544
rru,bench_rx_single_gbps,544
rru,bench_same_dest_gap_cycles,1
rru,bench_tx_to_egress_cycles,6
rru,cell_area_um2,19748.8
rru,core_area_um2,94278.7
rru,die_area_um2,97555.9
rru,excepted_endpoints,0
rru,exceptions,2
rru,hold_slack_ns,-0.208572
rru,period_ns,0.941
rru,power_mw,104.264
rru,setup_slack_ns,-0.651807
rru,synth_cells,111514
rru,timed_endpoints,103774
rru,wire_length_um,2.20884e+06
