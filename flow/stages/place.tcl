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

# Open the port strips, then buffer every port at its pin
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
buffer_ports

# Repair slew, capacitance and fanout on placed wires
estimate_parasitics -placement
repair_design {*}$repair_design_options

# Repair setup paths, keeping SLVT for the critical ones
repair_timing -setup -setup_margin 0 -repair_tns 20

# Legalize
detailed_placement {*}$legalize_options
optimize_mirroring
check_placement -verbose

# Connect the supplies of cells added by repair
global_connect

# Save the placement
write_db $build_dir/5_place.odb
