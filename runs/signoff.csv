name,figure,value
agg_lane,bench_cycles,4130
agg_lane,bench_replay_records_per_cycle,3.302
agg_lane,bench_resident_pairs_per_cycle,4
agg_lane,bench_spill_records_per_cycle,1.974
agg_lane,cell_area_um2,3822.8
agg_lane,core_area_um2,10269.3
agg_lane,die_area_um2,10277.1
agg_lane,excepted_endpoints,0
agg_lane,exceptions,2
agg_lane,hold_slack_ns,0.010427
agg_lane,period_ns,1.111
agg_lane,power_mw,56.9511
agg_lane,setup_slack_ns,0.31315
agg_lane,synth_cells,21696
agg_lane,timed_endpoints,21040
agg_lane,wire_length_um,181395
