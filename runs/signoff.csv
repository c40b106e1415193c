name,figure,value
ptw_slice,bench_burst_mean_round_trip_cycles,642.4
ptw_slice,bench_burst_translations_per_kcycle,290.2
ptw_slice,bench_leaf_hit_cycles,6
ptw_slice,bench_mean_round_trip_cycles,719.5
ptw_slice,bench_power_end_ns,14350.2
ptw_slice,bench_power_start_ns,5462.2
ptw_slice,bench_round_trip_cycles,640
ptw_slice,bench_translations_per_kcycle,302
ptw_slice,cell_area_um2,4634.3
ptw_slice,core_area_um2,13507.8
ptw_slice,die_area_um2,14531.5
ptw_slice,excepted_endpoints,0
ptw_slice,exceptions,2
ptw_slice,hold_slack_ns,0.007236
ptw_slice,period_ns,1.111
ptw_slice,power_mw,48.0619
ptw_slice,setup_slack_ns,0.015797
ptw_slice,synth_cells,25533
ptw_slice,timed_endpoints,23892
ptw_slice,wire_length_um,310698
ptw_top,bench_burst_mean_round_trip_cycles,642.4
ptw_top,bench_burst_translations_per_kcycle,290.2
ptw_top,bench_leaf_hit_cycles,6
ptw_top,bench_mean_round_trip_cycles,719.5
ptw_top,bench_power_end_ns,14350.2
ptw_top,bench_power_start_ns,5462.2
ptw_top,bench_round_trip_cycles,640
ptw_top,bench_translations_per_kcycle,302
ptw_top,cell_area_um2,6806.57
ptw_top,core_area_um2,78075.6
ptw_top,die_area_um2,79595.6
ptw_top,excepted_endpoints,2714
ptw_top,exceptions,20
ptw_top,hold_slack_ns,0.011427
ptw_top,max_delays_ns,11.111
ptw_top,period_ns,1.111
ptw_top,power_mw,225.817
ptw_top,setup_slack_ns,0.007397
ptw_top,synth_cells,21991
ptw_top,timed_endpoints,36349
ptw_top,wire_length_um,984901
