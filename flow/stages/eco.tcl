# Timing ECO on the routed design

source flow/lib/views.tcl
source flow/$::env(LEVEL)/setup.tcl
set build_dir [level_build_dir $design]
set report_dir $build_dir/reports
set_thread_count $::env(ROUTE_THREADS)

# Read the routed design at both corners with extracted parasitics
read_db $build_dir/8_route.odb
read_corner_libraries
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $dont_use_cells
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
extract_routed $build_dir/8_route.spef

# Find what is left to repair, with the test controls free as in every repair
unset_case_analysis [get_ports {scan_en test_mode}]
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
  [expr {$setup_before * 1e12}] [expr {$hold_before * 1e12}] $electrical_before]

# Repair and reroute only the touched nets when something is left
if {$setup_before < 0 || $hold_before < 0 || $electrical_before > 0} {
  set before_insts [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0 -repair_tns 100
  free_delay_cells
  repair_timing -hold -hold_margin 5
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  for {set round 0} {$round < 3 && [check_antennas -report_file $report_dir/eco_antennas.txt]} {incr round} {
    repair_antennas
    detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  }
  global_connect
  set added [expr {[llength [[ord::get_db_block] getInsts]] - [llength $before_insts]}]
  puts "eco: $added cells added"
  extract_routed $build_dir/9_eco.spef
} else {
  puts "eco: nothing to repair"
}

# Report the result
read_sdc $sdc_file
report_wns -digits 1 > $report_dir/eco_wns.txt
report_tns -digits 1 >> $report_dir/eco_wns.txt
report_worst_slack -max -digits 1 >> $report_dir/eco_wns.txt
report_worst_slack -min -digits 1 >> $report_dir/eco_wns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.txt
puts "eco: [exec cat $report_dir/eco_wns.txt]"

# Save the repaired design
write_db $build_dir/9_eco.odb
