name,figure,value
rbf_cluster,bench_cycles,2916
rbf_cluster,bench_flush_latency_cycles,16
rbf_cluster,bench_flush_latency_shared_cycles,17
rbf_cluster,bench_lanes,8
rbf_cluster,bench_line_interval_one_tag_x100,200
rbf_cluster,bench_line_interval_three_tags_x100,567
rbf_cluster,bench_line_interval_x100,567
rbf_cluster,bench_shared_beats_per_cycle_x100,311
rbf_cluster,bench_sparse_flush_cycles,55
rbf_cluster,bench_virus_from_ns,426.2
rbf_cluster,bench_virus_to_ns,2584.1
rbf_cluster,cell_area_um2,10045.8
rbf_cluster,core_area_um2,380341
rbf_cluster,die_area_um2,380341
rbf_cluster,excepted_endpoints,651
rbf_cluster,exceptions,14
rbf_cluster,flush_line_rate,4536
rbf_cluster,hold_slack_ns,0.001584
rbf_cluster,max_delays_ns,26.7315
rbf_cluster,period_ns,0.74074
rbf_cluster,power_mw,664.111
rbf_cluster,setup_slack_ns,0.012506
rbf_cluster,synth_cells,30646
rbf_cluster,timed_endpoints,56804
rbf_cluster,wire_length_um,1.54523e+06
rbf_slice,bench_cycles,2916
rbf_slice,bench_flush_latency_cycles,16
rbf_slice,bench_flush_latency_shared_cycles,17
rbf_slice,bench_lanes,8
rbf_slice,bench_line_interval_one_tag_x100,200
rbf_slice,bench_line_interval_three_tags_x100,567
rbf_slice,bench_line_interval_x100,567
rbf_slice,bench_shared_beats_per_cycle_x100,311
rbf_slice,bench_sparse_flush_cycles,55
rbf_slice,bench_virus_from_ns,426.2
rbf_slice,bench_virus_to_ns,2584.1
rbf_slice,cell_area_um2,8201.59
rbf_slice,core_area_um2,31760.5
rbf_slice,die_area_um2,31760.5
rbf_slice,excepted_endpoints,8
rbf_slice,exceptions,6
rbf_slice,hold_slack_ns,0.010203
rbf_slice,max_delays_ns,10.7407
rbf_slice,period_ns,0.74074
rbf_slice,power_mw,78.6353
rbf_slice,setup_slack_ns,0.018793
rbf_slice,synth_cells,35847
rbf_slice,timed_endpoints,56876
rbf_slice,wire_length_um,540485
