# Global placement

source flow/lib/views.tcl
source flow/$::env(LEVEL)/setup.tcl
set build_dir [level_build_dir $design]
set_thread_count 4

# Read the grid and the timing views
read_db $build_dir/3_pdn.odb
set block [ord::get_db_block]
read_libraries SS
read_sdc $sdc_file
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer

# Keep tiny cells, scan flops, clock gates and the flop without a scan twin out of repairs
set_dont_use $dont_use_cells

# Hold cell groups where the level asks for them
if {[info exists place_groups]} {
  source $place_groups
}

# Spread the cells with timing and routability driving
# Without routability driving, the slice's horizontal layers overflowed by 54,000 at global route, against 1,400 with it.
global_placement -density $place_density -timing_driven -routability_driven {*}$place_options

# Free the cells that the level held, for legalization
if {[info exists ::port_band_cells]} {
  foreach inst $::port_band_cells {
    $inst setPlacementStatus PLACED
  }
}

# Connect the supplies of cells added by repair
global_connect

# Save the global placement
write_db $build_dir/4_global_place.odb
