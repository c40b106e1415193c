# Slice abstract and timing view

source flow/lib/views.tcl
source flow/$::env(LEVEL)/setup.tcl
set build_dir build/$design
set corner $::env(CORNER)
set_thread_count 4

# Read the placement at one corner
read_db $build_dir/5_place.odb
read_libraries $corner
read_sdc $build_dir/model.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Write the abstract once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}

# Write the timing view of this corner
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
