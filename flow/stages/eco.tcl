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

# Destroy the wires of an instance's signal nets, so that the router routes them again
proc unroute_instance {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Route the touched nets in detail
proc route_eco {report} {
  detailed_route -output_drc $report -verbose 1
}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical_before.txt

# Swap the cells of failing setup paths to SLVT first, which keeps every footprint and pin, so no wire changes
# repair_timing with only its threshold move crashes here, so the swap is done path by path.
set swapped 0
for {set round 0} {$round < 20 && [sta::worst_slack_cmd max] < 0} {incr round} {
  set changed 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} {
        continue
      }
      set master [get_property $inst ref_name]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base]} {
        continue
      }
      set faster [get_lib_cells -quiet */${base}SL]
      if {[llength $faster] > 0} {
        replace_cell $inst [lindex $faster 0]
        incr changed
      }
    }
  }
  incr swapped $changed
  if {$changed == 0} {
    break
  }
}
set setup_swapped [sta::worst_slack_cmd max]
puts "eco: $swapped cells swapped to SLVT"
puts [format "eco: after threshold swaps, setup %.1f ps" [expr {$setup_swapped * 1e12}]]

# Repair what is left with new and resized cells, and reroute only their nets
# Repair of slew and capacitance keeps the case analysis, so the constant scan enable tree is left as routed.
if {$setup_swapped < 0 || $hold_before < 0 || $electrical_before > 0} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  read_sdc $sdc_file
  repair_design {*}$repair_design_options
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin 0 -repair_tns 100
  free_delay_cells
  repair_timing -hold -hold_margin 5
  # Keep a site free beside each new or resized cell, so that it takes no pin access from a neighbour
  set locked {}
  set placed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend placed $inst
    }
  }
  if {[llength $placed] > 0} {
    set_placement_padding -instances [get_cells -quiet [lmap inst $placed {$inst getName}]] -left 1 -right 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      unroute_instance $inst
      incr changed
    }
  }
  global_route -end_incremental
  route_eco $report_dir/eco_drc.rpt
  for {set round 0} {$round < 3 && [check_antennas -report_file $report_dir/eco_antennas.txt]} {incr round} {
    repair_antennas
    route_eco $report_dir/eco_drc.rpt
  }
  global_connect
  puts "eco: $changed cells added, resized or moved"
  extract_routed $build_dir/9_eco.spef
} else {
  puts "eco: no cell left to add or resize"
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
