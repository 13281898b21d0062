name,figure,value
xent_shard,bench_lane_macs_per_cycle,4
xent_shard,bench_merge_latency_cycles,37
xent_shard,cell_area_um2,13707.3
xent_shard,core_area_um2,38526.3
xent_shard,die_area_um2,40587
xent_shard,excepted_endpoints,496
xent_shard,exceptions,14
xent_shard,hold_slack_ns,0.007562
xent_shard,max_delays_ns,0.952
xent_shard,period_ns,0.952
xent_shard,power_mw,43.8534
xent_shard,setup_slack_ns,0.049078
xent_shard,synth_cells,82996
xent_shard,timed_endpoints,69308
xent_shard,wire_length_um,652742
xent_shard-eco,bench_lane_macs_per_cycle,4
xent_shard-eco,bench_merge_latency_cycles,37
xent_shard-eco,cell_area_um2,13709.9
xent_shard-eco,core_area_um2,38526.3
xent_shard-eco,die_area_um2,40587
xent_shard-eco,excepted_endpoints,496
xent_shard-eco,exceptions,14
xent_shard-eco,hold_slack_ns,0.007564
xent_shard-eco,max_delays_ns,0.952
xent_shard-eco,period_ns,0.952
xent_shard-eco,power_mw,43.8539
xent_shard-eco,setup_slack_ns,0.049078
xent_shard-eco,synth_cells,83248
xent_shard-eco,timed_endpoints,69308
xent_shard-eco,wire_length_um,653110
xent_shard-lanes8,bench_lane_macs_per_cycle,4
xent_shard-lanes8,bench_merge_latency_cycles,37
xent_shard-lanes8,cell_area_um2,17366.3
xent_shard-lanes8,core_area_um2,49837.4
xent_shard-lanes8,die_area_um2,52106.9
xent_shard-lanes8,excepted_endpoints,496
xent_shard-lanes8,exceptions,14
xent_shard-lanes8,hold_slack_ns,0.006821
xent_shard-lanes8,max_delays_ns,0.952
xent_shard-lanes8,period_ns,0.952
xent_shard-lanes8,power_mw,61.0318
xent_shard-lanes8,setup_slack_ns,0.035676
xent_shard-lanes8,synth_cells,103640
xent_shard-lanes8,timed_endpoints,86622
xent_shard-lanes8,wire_length_um,1.01482e+06
