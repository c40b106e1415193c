# Detailed route

source flow/lib/views.tcl
source flow/$::env(LEVEL)/setup.tcl
set build_dir [level_build_dir $design]
set report_dir $build_dir/reports
set_thread_count $::env(ROUTE_THREADS)

# Read the routed guides
read_db $build_dir/7_global_route.odb
read_libraries SS
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Add the cut spacing that the level's tracks need beyond the technology file's
if {[info exists route_cut_spacing]} {
  foreach {layer spacing} $route_cut_spacing {
    set rule [odb::dbTechLayerSpacingRule_create [[ord::get_db_tech] findLayer $layer]]
    $rule setSpacing [ord::microns_to_dbu $spacing]
  }
}

# Route in detail
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $build_dir/logs/route_maze.log -verbose 1

# Repair antennas that the wires break, and route the diodes
for {set round 0} {$round < 3 && [check_antennas -report_file $report_dir/route_antennas.txt]} {incr round} {
  repair_antennas
  detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $build_dir/logs/route_maze.log -verbose 1
}
check_antennas -report_file $report_dir/route_antennas.txt
global_connect

# Save the routed design
write_db $build_dir/8_route.odb
