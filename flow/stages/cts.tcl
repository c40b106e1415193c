# Clock tree

source flow/lib/views.tcl
source flow/lib/clock.tcl
source flow/lib/scan.tcl
source flow/$::env(LEVEL)/setup.tcl
set build_dir [level_build_dir $design]
set report_dir $build_dir/reports
set_thread_count 4

# Read the placement and the slow and fast views
read_db $build_dir/5_place.odb
read_corner_libraries
read_sdc $sdc_file
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set_dont_use $dont_use_cells

# Build the tree
source flow/$::env(LEVEL)/clock.tcl

# Reorder the chains by clock leaf
reorder_scan_chains 4.32
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the constraints again so that port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file

# Free the test controls, so that hold repair also covers the shift paths between chain neighbours
unset_case_analysis [get_ports {scan_en test_mode}]

# Repair setup, then hold at both corners with a margin for the top's flat timing
repair_design {*}$repair_design_options
repair_timing -setup -setup_margin 0 -repair_tns 50
free_delay_cells
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect

# Report the tree and the slack
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.txt
report_clock_latency > $report_dir/cts_latency.txt
report_wns -digits 1 > $report_dir/cts_wns.txt
report_tns -digits 1 >> $report_dir/cts_wns.txt
report_worst_slack -max -digits 1 >> $report_dir/cts_wns.txt
report_worst_slack -min -digits 1 >> $report_dir/cts_wns.txt
puts "cts: [exec cat $report_dir/cts_wns.txt]"

# Save the tree
write_db $build_dir/6_cts.odb
