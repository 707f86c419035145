name,figure,value
rbf_slice,bench_cycles,2861
rbf_slice,bench_flush_latency_cycles,16
rbf_slice,bench_flush_latency_shared_cycles,17
rbf_slice,bench_lanes,8
rbf_slice,bench_line_interval_three_tags_x100,564
rbf_slice,bench_line_interval_x100,200
rbf_slice,bench_shared_beats_per_cycle_x100,311
rbf_slice,bench_sparse_flush_cycles,53
rbf_slice,bench_virus_from_ns,436.6
rbf_slice,bench_virus_to_ns,2553.7
rbf_slice,cell_area_um2,8161.24
rbf_slice,core_area_um2,30755.1
rbf_slice,die_area_um2,30755.1
rbf_slice,excepted_endpoints,8
rbf_slice,exceptions,6
rbf_slice,hold_slack_ns,0.009818
rbf_slice,max_delays_ns,10.7407
rbf_slice,period_ns,0.74074
rbf_slice,power_mw,78.3577
rbf_slice,setup_slack_ns,0.020217
rbf_slice,synth_cells,35847
rbf_slice,timed_endpoints,56876
rbf_slice,wire_length_um,535837
