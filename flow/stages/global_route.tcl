# Global route

source flow/lib/views.tcl
source flow/$::env(LEVEL)/setup.tcl
set build_dir [level_build_dir $design]
set report_dir $build_dir/reports
set_thread_count 4

# Read the clock tree and the slow and fast views
read_db $build_dir/6_cts.odb
read_corner_libraries
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# Route globally with the level's layer adjustments
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
file delete -force $report_dir/global_route_congestion.rpt
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $report_dir/global_route_congestion.rpt -verbose
set overflow_gcells 0
if {[file exists $report_dir/global_route_congestion.rpt]} {
  set overflow_file [open $report_dir/global_route_congestion.rpt]
  set overflow_gcells [regexp -all {violation type} [read $overflow_file]]
  close $overflow_file
}
puts "global_route: $overflow_gcells congested gcells after global route"
estimate_parasitics -global_routing

# Repair on routed wires, with the test controls free so that shift hold is kept
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design {*}$repair_design_options
repair_timing -setup -setup_margin 0 -repair_tns 50
# A level may leave hold to the clock stage and the ECO, where repair on congested guides runs for an hour on one thread
if {![info exists route_hold_repair] || $route_hold_repair} {
  free_delay_cells
  repair_timing -hold -hold_margin 10
}
# Legalize the repair, then mend the routes that it touched, or route the level again where setup.tcl says so
if {[info exists route_after_repair] && $route_after_repair eq "full"} {
  detailed_placement {*}$legalize_options
  global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $report_dir/global_route_congestion_repair.rpt
} else {
  global_route -start_incremental
  detailed_placement {*}$legalize_options
  global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion_repair.rpt
}

# Report slack on the routed guides
read_sdc $sdc_file
estimate_parasitics -global_routing
report_wns -digits 1 > $report_dir/global_route_wns.txt
report_tns -digits 1 >> $report_dir/global_route_wns.txt
report_worst_slack -max -digits 1 >> $report_dir/global_route_wns.txt
report_worst_slack -min -digits 1 >> $report_dir/global_route_wns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_electrical.txt
puts "global_route: [exec cat $report_dir/global_route_wns.txt]"

# Insert diodes where the routed guides break the antenna ratio
# After it, estimate_parasitics refuses routes that ended congested, so the slack is reported first.
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect

# Save the routed guides
write_db $build_dir/7_global_route.odb
