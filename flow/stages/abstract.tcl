# Abstract and timing views

source flow/lib/views.tcl
source flow/$::env(LEVEL)/setup.tcl
set build_dir [level_build_dir $design]
set corner $::env(CORNER)
set_thread_count 4

# Read the routed design at one corner with its extracted parasitics
read_db $build_dir/final.odb
read_libraries $corner
set ::clock_tree_built 1
read_sdc $build_dir/model.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# Write the abstract once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}

# Write the timing view of this corner
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib

# Write the mean late clock arrival at the level's registers for this corner, which the parent's tree lines up with its own
set arrivals {}
foreach pin [get_pins */CLK] {
  if {[regexp {^(SDF|DFF)} [get_property [$pin instance] ref_name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
if {[llength $arrivals] == 0} {
  error "abstract: no register clock pin to measure"
}
set stream [open $build_dir/${design}_$corner.clock w]
puts $stream [format "core_clk %.1f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
close $stream
puts "abstract: [exec cat $build_dir/${design}_$corner.clock] ps mean late clock arrival, [llength $arrivals] registers"
