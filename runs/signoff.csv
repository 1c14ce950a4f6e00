name,figure,value
agg_lane,bench_cycles,4130
agg_lane,bench_replay_in_order_records_per_cycle,3.632
agg_lane,bench_replay_records_per_cycle,3.708
agg_lane,bench_resident_pairs_per_cycle,4
agg_lane,bench_spill_ingress_pairs_per_cycle,4
agg_lane,bench_spill_random_records_per_cycle,3.98
agg_lane,bench_spill_sustained_records_per_cycle,4
agg_lane,bench_spill_window_records_per_cycle,2.904
agg_lane,cell_area_um2,4780.5
agg_lane,core_area_um2,11639.7
agg_lane,die_area_um2,11649.3
agg_lane,excepted_endpoints,0
agg_lane,exceptions,2
agg_lane,hold_slack_ns,0.010314
agg_lane,period_ns,1.111
agg_lane,power_mw,57.3238
agg_lane,setup_slack_ns,0.324566
agg_lane,synth_cells,26626
agg_lane,timed_endpoints,29592
agg_lane,wire_length_um,178932
agg_tile,bench_cycles,4130
agg_tile,bench_replay_in_order_records_per_cycle,3.632
agg_tile,bench_replay_records_per_cycle,3.708
agg_tile,bench_resident_pairs_per_cycle,4
agg_tile,bench_spill_ingress_pairs_per_cycle,4
agg_tile,bench_spill_random_records_per_cycle,3.98
agg_tile,bench_spill_sustained_records_per_cycle,4
agg_tile,bench_spill_window_records_per_cycle,2.904
agg_tile,cell_area_um2,9210.58
agg_tile,core_area_um2,137070
agg_tile,die_area_um2,137106
agg_tile,excepted_endpoints,832
agg_tile,exceptions,6
agg_tile,hold_slack_ns,0.010988
agg_tile,max_delays_ns,1
agg_tile,period_ns,1.111
agg_tile,power_mw,428.593
agg_tile,setup_slack_ns,0.006901
agg_tile,synth_cells,40056
agg_tile,timed_endpoints,52151
agg_tile,wire_length_um,901977
agg_tile_eco,bench_cycles,4130
agg_tile_eco,bench_replay_in_order_records_per_cycle,3.632
agg_tile_eco,bench_replay_records_per_cycle,3.708
agg_tile_eco,bench_resident_pairs_per_cycle,4
agg_tile_eco,bench_spill_ingress_pairs_per_cycle,4
agg_tile_eco,bench_spill_random_records_per_cycle,3.98
agg_tile_eco,bench_spill_sustained_records_per_cycle,4
agg_tile_eco,bench_spill_window_records_per_cycle,2.904
agg_tile_eco,cell_area_um2,9210.58
agg_tile_eco,cells_disturbed,291
agg_tile_eco,core_area_um2,137070
agg_tile_eco,die_area_um2,137106
agg_tile_eco,excepted_endpoints,832
agg_tile_eco,exceptions,6
agg_tile_eco,hold_slack_ns,0.010988
agg_tile_eco,max_delays_ns,1
agg_tile_eco,period_ns,1.111
agg_tile_eco,power_mw,428.596
agg_tile_eco,setup_slack_ns,0.006897
agg_tile_eco,synth_cells,40056
agg_tile_eco,timed_endpoints,52151
agg_tile_eco,wire_length_um,919374
