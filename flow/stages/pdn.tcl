# Power grid

source flow/lib/views.tcl
source flow/$::env(LEVEL)/setup.tcl
set build_dir [level_build_dir $design]
set_thread_count 4

# Read the floorplan
read_db $build_dir/2_floorplan.odb

# Build the grid and check every supply net
source flow/$::env(LEVEL)/pdn.tcl
check_power_grid -net VDD
check_power_grid -net VSS

# Save the grid
write_db $build_dir/3_pdn.odb
