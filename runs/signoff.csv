name,figure,value
xent_shard,bench_lane_macs_per_cycle,4
xent_shard,bench_merge_latency_cycles,37
xent_shard,cell_area_um2,13872
xent_shard,core_area_um2,38526.3
xent_shard,die_area_um2,40587
xent_shard,excepted_endpoints,496
xent_shard,exceptions,14
xent_shard,hold_slack_ns,0.007807
xent_shard,max_delays_ns,0.952
xent_shard,period_ns,0.952
xent_shard,power_mw,43.9197
xent_shard,setup_slack_ns,0.060276
xent_shard,synth_cells,83272
xent_shard,timed_endpoints,69264
xent_shard,wire_length_um,666571
xent_shard-eco,bench_lane_macs_per_cycle,4
xent_shard-eco,bench_merge_latency_cycles,37
xent_shard-eco,cell_area_um2,13874.5
xent_shard-eco,core_area_um2,38526.3
xent_shard-eco,die_area_um2,40587
xent_shard-eco,excepted_endpoints,496
xent_shard-eco,exceptions,14
xent_shard-eco,hold_slack_ns,0.007807
xent_shard-eco,max_delays_ns,0.952
xent_shard-eco,period_ns,0.952
xent_shard-eco,power_mw,43.92
xent_shard-eco,setup_slack_ns,0.060276
xent_shard-eco,synth_cells,82878
xent_shard-eco,timed_endpoints,69264
xent_shard-eco,wire_length_um,666932
xent_shard-lanes8,bench_lane_macs_per_cycle,4
xent_shard-lanes8,bench_merge_latency_cycles,37
xent_shard-lanes8,cell_area_um2,17401.1
xent_shard-lanes8,core_area_um2,49837.4
xent_shard-lanes8,die_area_um2,52106.9
xent_shard-lanes8,excepted_endpoints,496
xent_shard-lanes8,exceptions,14
xent_shard-lanes8,hold_slack_ns,0.007003
xent_shard-lanes8,max_delays_ns,0.952
xent_shard-lanes8,period_ns,0.952
xent_shard-lanes8,power_mw,61.6156
xent_shard-lanes8,setup_slack_ns,0.035429
xent_shard-lanes8,synth_cells,103783
xent_shard-lanes8,timed_endpoints,86578
xent_shard-lanes8,wire_length_um,1.02421e+06
