# Parasitics of the swapped design

source flow/lib/views.tcl
source flow/lib/eco.tcl
source flow/lib/eco_route.tcl
source flow/$::env(LEVEL)/setup.tcl
set build_dir [level_build_dir $design]
set_thread_count 4

# Read the swapped design
read_db $build_dir/9_eco_swap.odb
read_libraries SS

# Rename nets apart from cells and save the design before extraction
puts "eco_extract: [rename_nets_apart] nets renamed apart from cells"
write_db $build_dir/9_eco_swap.odb

# Extract the parasitics
extract_routed $build_dir/9_eco_swap.spef
puts "eco_extract: wrote $build_dir/9_eco_swap.spef"
