name,figure,value
ptw_slice,bench_leaf_hit_cycles,6
ptw_slice,bench_mean_round_trip_cycles,621.9
ptw_slice,bench_power_end_ns,14350.2
ptw_slice,bench_power_start_ns,5462.2
ptw_slice,bench_round_trip_cycles,640
ptw_slice,bench_translations_per_kcycle,313.4
ptw_slice,cell_area_um2,4598.55
ptw_slice,core_area_um2,13507.8
ptw_slice,die_area_um2,14531.5
ptw_slice,excepted_endpoints,0
ptw_slice,exceptions,2
ptw_slice,hold_slack_ns,0.00608
ptw_slice,period_ns,1.111
ptw_slice,power_mw,48.1305
ptw_slice,setup_slack_ns,0.00397
ptw_slice,synth_cells,25533
ptw_slice,timed_endpoints,23892
ptw_slice,wire_length_um,310278
