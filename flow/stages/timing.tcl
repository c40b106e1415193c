# Placed timing and congestion

source flow/lib/views.tcl
source flow/$::env(LEVEL)/setup.tcl
set build_dir [level_build_dir $design]
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count 4

# Read the placement at the slow corner
read_db $build_dir/5_place.odb
read_libraries SS
read_sdc $sdc_file
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Report slack, the worst paths and electrical limits
report_tns > $report_dir/placed_tns.txt
report_wns > $report_dir/placed_wns.txt
report_worst_slack -max >> $report_dir/placed_wns.txt
report_worst_slack -min >> $report_dir/placed_wns.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report_dir/placed_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/placed_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/placed_electrical.txt
check_setup -verbose > $report_dir/placed_check_setup.txt
tee -file $report_dir/placed_area.txt -quiet {report_design_area}
report_cell_usage -verbose -file $report_dir/placed_cells.txt
puts "placed: [exec cat $report_dir/placed_wns.txt]"
puts "placed: [exec cat $report_dir/placed_tns.txt]"

# Draw the placement at one scale for both levels, fine enough to show the cells
set die [[ord::get_db_block] getDieArea]
set picture_area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $picture_area -resolution 0.17 $report_dir/placed.png

# Route globally and draw the routing congestion
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -verbose -allow_congestion -congestion_iterations 10 -congestion_report_file $report_dir/placed_congestion.rpt
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $picture_area -resolution 0.17 $report_dir/placed_congestion.png
