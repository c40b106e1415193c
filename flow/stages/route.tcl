# Detailed route

source flow/lib/views.tcl
source flow/$::env(LEVEL)/setup.tcl
set build_dir [level_build_dir $design]
set report_dir $build_dir/reports
set_thread_count $::env(ROUTE_THREADS)

# Read the routed guides
read_db $build_dir/7_global_route.odb
if {[info exists route_hold_takeback] && $route_hold_takeback} {
  read_corner_libraries
} else {
  read_libraries SS
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Take back the hold delay cells ahead of failing setup endpoints, where hold keeps 5 ps without them
# The final global route sizes its delay cells on the hold paths of the moment, and its legalization and slew repair
# later cost the setup paths through the same pins. On the top three cells sat on a leaf read register's input, whose
# short path starts at a port's VPN register, and the leaf lookup's pick read -146.0 ps through them on the saved
# guides. Each cell drives one pin and stands at it, so the removed net's guides join the driving net's.
if {[info exists route_hold_takeback] && $route_hold_takeback} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -global_routing
  unset_case_analysis [get_ports {scan_en test_mode}]
  set block [ord::get_db_block]
  set taken_back 0
  set kept 0
  set endpoints [lmap path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                                  -slack_max 0] {get_full_name [$path_end pin]}]
  foreach endpoint $endpoints {
    set pin [get_pins $endpoint]
    if {[catch {sta::sta_to_db_pin $pin} sink] || $sink in {NULL {}}} {
      continue
    }
    while {1} {
      set delay_net [$sink getNet]
      set driver [$delay_net getFirstOutput]
      if {$driver eq "NULL" || ![string match HB* [[[$driver getInst] getMaster] getName]] ||
          [llength [$delay_net getITerms]] != 2 || [llength [$delay_net getBTerms]] != 0} {
        break
      }
      set delay_cell [$driver getInst]
      set source_net [[$delay_cell findITerm A] getNet]
      set master [$delay_cell getMaster]
      set name [$delay_cell getName]
      set location [$delay_cell getLocation]
      set orient [$delay_cell getOrient]
      set guides [lmap guide [$delay_net getGuides] {
        list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isConnectedToTerm]
      }]
      set delay_name [$delay_net getName]
      $sink disconnect
      odb::dbInst_destroy $delay_cell
      odb::dbNet_destroy $delay_net
      $sink connect $source_net
      if {[get_property $pin slack_min] >= 5} {
        foreach guide $guides {
          lassign $guide layer via_layer box to_pin
          [odb::dbGuide_create $source_net $layer $via_layer $box 0] setIsConnectedToTerm $to_pin
        }
        incr taken_back
        continue
      }

      # Put the cell back, in its row's orientation
      # Put back in the default orientation, the one cell kept on the ninth pass stood upside down in its row, its
      # supply pins on the other rail, and sign-off's grid check found both cut off.
      $sink disconnect
      set delay_cell [odb::dbInst_create $block $master $name]
      set delay_net [odb::dbNet_create $block $delay_name]
      [$delay_cell findITerm A] connect $source_net
      [$delay_cell findITerm Y] connect $delay_net
      $sink connect $delay_net
      $delay_cell setOrient $orient
      $delay_cell setLocation {*}$location
      $delay_cell setPlacementStatus PLACED
      foreach guide $guides {
        lassign $guide layer via_layer box to_pin
        [odb::dbGuide_create $delay_net $layer $via_layer $box 0] setIsConnectedToTerm $to_pin
      }
      incr kept
      break
    }
  }
  puts [format "route: %d hold delay cells taken back from failing setup endpoints, %d kept for hold; setup %.1f ps,\
    hold %.1f ps on the guides" $taken_back $kept [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# Add the cut spacing that the level's tracks need beyond the technology file's
add_cut_spacing

# Take the supply nets' via stacks from M2 to M5 out within one strap pitch (2.16 um) of each gcell that the final
# global route left congested, on the top
# On the top's twelfth pass the route stage's last 13 markers lay in one 4.6 x 11.6 um patch of the spine, eight of
# them between signal wires and the M3 and M4 landings of such stacks, and nine of the final global route's 127
# congested gcells ran through the patch. On that global route the trim takes out 644 stacks.
if {$design eq "ptw_top"} {
  source flow/lib/supply.tcl
  set stacks [trim_supply_stacks [report_boxes $report_dir/global_route_congestion_final.rpt] 2.16]
  puts "route: $stacks supply via stacks taken out round the final global route's congested gcells"
}

# Route in detail, up to the level's last pass
# The router's default is 64 passes. On the top's twelfth pass the markers fell to 13 in the router's iteration 39
# and stayed there, while each later pass took longer (iteration 43 took 46 minutes); the routed ECO routes the nets
# that the last markers name among the held wires, which cleared the ninth pass's marker that 60 passes had kept.
set route_passes [expr {$design eq "ptw_top" ? 40 : 64}]
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $build_dir/logs/route_maze.log -verbose 1 \
  -droute_end_iter $route_passes

# Repair antennas that the wires break, and route the diodes
for {set round 0} {$round < 3 && [check_antennas -report_file $report_dir/route_antennas.txt]} {incr round} {
  repair_antennas
  detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $build_dir/logs/route_maze.log -verbose 1 \
    -droute_end_iter $route_passes
}
check_antennas -report_file $report_dir/route_antennas.txt
global_connect

# Save the routed design
write_db $build_dir/8_route.odb
