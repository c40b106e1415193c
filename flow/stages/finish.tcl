# Fill and final views

source flow/lib/views.tcl
source flow/lib/eco.tcl
source flow/$::env(LEVEL)/setup.tcl
set build_dir [level_build_dir $design]
set report_dir $build_dir/reports
set_thread_count 4

# Read the repaired design
read_db $build_dir/9_eco.odb
read_libraries SS

# Fill the rows with fillers of every threshold flavour, which the placer matches to its neighbours
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose
global_connect

# Give each net that shares its name with a cell a name of its own
puts "finish: [rename_nets_apart] nets renamed apart from cells"

# Write the database, the DEF for streaming, the netlist, the parasitics and the constraints
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/final.v
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build_dir/final.spef
file copy -force $sdc_file $build_dir/final.sdc
report_design_area
