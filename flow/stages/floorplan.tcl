# Floorplan

source flow/lib/views.tcl
source flow/lib/floorplan.tcl
source flow/$::env(LEVEL)/setup.tcl
set build_dir [level_build_dir $design]
set_thread_count 4

# Read the netlist and its constraints
read_abstracts
read_libraries SS
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc $sdc_file

# Shape the core, place arrays, taps and pins
source flow/$::env(LEVEL)/floorplan.tcl

# Save the floorplan
write_db $build_dir/2_floorplan.odb
