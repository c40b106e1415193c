# Clock tree

source flow/lib/views.tcl
source flow/$::env(LEVEL)/setup.tcl
set build_dir build/$design
set report_dir $build_dir/reports
set_thread_count 4

# Read the placement and the timing views
read_db $build_dir/5_place.odb
read_libraries SS
read_sdc $sdc_file
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Build the tree
source flow/$::env(LEVEL)/clock.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the constraints again so that port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file

# Repair setup, then hold with a margin for the top's flat timing
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect

# Report the tree and the slack
report_clock_skew > $report_dir/cts_skew.txt
report_clock_latency > $report_dir/cts_latency.txt
report_wns > $report_dir/cts_wns.txt
report_tns >> $report_dir/cts_wns.txt
report_worst_slack -max >> $report_dir/cts_wns.txt
report_worst_slack -min >> $report_dir/cts_wns.txt
puts "cts: [exec cat $report_dir/cts_wns.txt]"

# Save the tree
write_db $build_dir/6_cts.odb
