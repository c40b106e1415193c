# Apply the ECO's threshold swaps to the routed design

source flow/lib/views.tcl
source flow/$::env(LEVEL)/setup.tcl
set build_dir [level_build_dir $design]

# Read the routed design and swap each listed cell's master, which keeps its wires
read_db $build_dir/8_route.odb
set block [ord::get_db_block]
set count 0
set stream [open $build_dir/eco_changes.txt]
while {[gets $stream line] >= 0} {
  lassign [split $line " "] name master_name
  # Timing names a cell inside a generate block as g[0].u; the database keeps the brackets escaped.
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_apply: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $stream
puts "eco_apply: $count cells swapped"

# Save the repaired design
write_db $build_dir/9_eco.odb
