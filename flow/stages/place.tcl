# Repair and detailed placement

source flow/lib/views.tcl
source flow/$::env(LEVEL)/setup.tcl
set build_dir build/$design
set_thread_count 4

# Read the global placement and the timing views
read_db $build_dir/4_global_place.odb
read_libraries SS
read_sdc $sdc_file
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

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

# Tie scan enable and scan input low until the chains are stitched
# One tie cell serves the flops of each 5.4 um square, so that no tie net leaves its neighbourhood.
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set square [ord::microns_to_dbu 5.4]
set squares {}
foreach flop $scan_flops {
  lassign [$flop getLocation] x y
  dict lappend squares "[expr {$x / $square}] [expr {$y / $square}]" $flop
}
set tie_count 0
dict for {key flops} $squares {
  set tie [odb::dbInst_create $block $tie_master scan_tie_$tie_count]
  set tie_net [odb::dbNet_create $block scan_tie_$tie_count]
  [$tie findITerm L] connect $tie_net
  foreach flop $flops {
    [$flop findITerm SE] connect $tie_net
    [$flop findITerm SI] connect $tie_net
  }
  $tie setLocation {*}[[lindex $flops 0] getLocation]
  $tie setPlacementStatus PLACED
  incr tie_count
}
puts "place: $tie_count tie cells hold scan enable and scan input low"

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
