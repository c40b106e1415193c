# Timing ECO on the routed design

source flow/lib/views.tcl
source flow/lib/eco.tcl
source flow/$::env(LEVEL)/setup.tcl
set build_dir [level_build_dir $design]
set report_dir $build_dir/reports
set_thread_count $::env(ROUTE_THREADS)

# Read the routed design at both corners with extracted parasitics
# Extraction drops the router's patches from the wires, so this session writes only the list of changes, and
# eco_apply.tcl applies it to the routed database.
read_db $build_dir/8_route.odb
read_corner_libraries
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build_dir/8_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/8_route.spef
}

# Find what is left to repair, with the test controls free as in every repair
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical_before.txt
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
  [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]

# Run the level's repair steps, which gather their swaps in eco_changes
set eco_changes {}
source flow/$::env(LEVEL)/eco.tcl

# Write the changes and report what is left
# The incremental router loses pin access points on this design (DRT-1231), so what swaps cannot mend stays for
# the next placement.
set stream [open $build_dir/eco_changes.txt w]
dict for {name master} $eco_changes {
  puts $stream "$name $master"
}
close $stream
read_sdc $sdc_file
report_wns -digits 1 > $report_dir/eco_wns.txt
report_tns -digits 1 >> $report_dir/eco_wns.txt
report_worst_slack -max -digits 1 >> $report_dir/eco_wns.txt
report_worst_slack -min -digits 1 >> $report_dir/eco_wns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.txt
puts "eco: [dict size $eco_changes] changes written, [exec cat $report_dir/eco_wns.txt]"
