name,figure,value
rpb_slice,bench_a0_overtake_window_cycles,56
rpb_slice,bench_case5_pool_drops,160
rpb_slice,bench_case5_release_cells_per_kcycle,1000
rpb_slice,bench_dr2_ready_high_release_cells_per_kcycle,1000
rpb_slice,bench_dr2_release_cells_per_kcycle,1000
rpb_slice,bench_drain_switch_1_1_release_cells_per_kcycle,1000
rpb_slice,bench_drain_switch_30_50_release_cells_per_kcycle,1000
rpb_slice,bench_ingress_cells_per_kcycle,1000
rpb_slice,bench_lone_drain_release_cells_per_kcycle,1000
rpb_slice,bench_pass_latency_max_cycles,7
rpb_slice,bench_pass_latency_spread_cycles,0
rpb_slice,bench_release_cells_per_kcycle,1000
rpb_slice,cell_area_um2,5344.93
rpb_slice,core_area_um2,32395.9
rpb_slice,die_area_um2,33147.4
rpb_slice,excepted_endpoints,0
rpb_slice,exceptions,3
rpb_slice,hold_slack_ns,0.003861
rpb_slice,period_ns,1
rpb_slice,power_mw,82.0909
rpb_slice,setup_slack_ns,0.003181
rpb_slice,synth_cells,27576
rpb_slice,timed_endpoints,26648
rpb_slice,wire_length_um,412547
