# Repair and detailed placement

source flow/lib/views.tcl
source flow/$::env(LEVEL)/setup.tcl
set build_dir [level_build_dir $design]
file mkdir $build_dir/reports
set_thread_count 4

# Read the global placement and the timing views
read_db $build_dir/4_global_place.odb
read_libraries SS
read_sdc $sdc_file
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set_dont_use $dont_use_cells

# Swap every plain flop for its scan twin in place
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set plain_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "DFFHQNx1_ASAP7_75t_L"} {
    lappend plain_flops $inst
  }
}
set scan_flops {}
foreach inst $plain_flops {
  set name [$inst getName]
  set location [$inst getLocation]
  set nets [lmap pin {CLK D QN} {[$inst findITerm $pin] getNet}]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} net $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  $flop setLocation {*}$location
  $flop setPlacementStatus PLACED
  lappend scan_flops $flop
}
puts "place: swapped [llength $scan_flops] flops for SDFHx1"

# Stitch the chains by location
source flow/lib/scan.tcl
stitch_scan_chains $scan_chains 4.32 $build_dir/reports/scan_chains.txt

# Lift the case analysis of the test controls while ports are buffered and nets repaired
# Buffering and repair skip a net held constant, and the scan enable and test mode nets reach across the block.
unset_case_analysis [get_ports {scan_en test_mode}]

# Buffer the ports
source flow/$::env(LEVEL)/ports.tcl

# Repair slew, capacitance and fanout on placed wires
estimate_parasitics -placement
repair_design {*}$repair_design_options

# Read the constraints again, with their case analysis, for timing repair
read_sdc $sdc_file

# Repair setup paths, keeping SLVT for the critical ones
repair_timing -setup -setup_margin 0 -repair_tns 20

# Legalize
detailed_placement {*}$legalize_options

# Repair the slews and paths that legalization moved, then legalize again
estimate_parasitics -placement
repair_design {*}$repair_design_options
repair_timing -setup -setup_margin 0 -repair_tns 20
detailed_placement {*}$legalize_options
optimize_mirroring
check_placement -verbose

# Connect the supplies of cells added by repair
global_connect

# Save the placement
write_db $build_dir/5_place.odb
