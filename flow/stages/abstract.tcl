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

# Hold the parent to the standard cells' slew limit at the level's pins
# The timing model carries no slew limit, so the parent's repair and sign-off left the slices' input pins unjudged:
# on the top's fifth pass 323 of its 2,532 slice inputs took over 320 ps at SS (616 ps at worst, on the line
# return buses). Each input drives standard cells inside the level (an input buffer or a hold delay cell), whose
# input pins carry the library's limit, so the view gives each input pin that limit, and its outputs the library
# default, as the cells' own Liberty does. The timer applies a library default to output pins only.
set cell_library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
if {![regexp {default_max_transition\s*:\s*([0-9.]+)} [exec zcat $cell_library] -> max_transition]} {
  error "abstract: no default_max_transition in $cell_library"
}
set stream [open $build_dir/${design}_$corner.lib]
set view [read $stream]
close $stream
if {[regsub {\n([ \t]*)nom_process} $view "\n\\1default_max_transition : $max_transition;\n\\1nom_process" view] != 1} {
  error "abstract: no nom_process line in $build_dir/${design}_$corner.lib"
}
set inputs [regsub -all {(\n[ \t]*)direction : input;} $view "\\1direction : input;\\1max_transition : $max_transition;" view]
if {$inputs == 0} {
  error "abstract: no input pin in $build_dir/${design}_$corner.lib"
}
set stream [open $build_dir/${design}_$corner.lib w]
puts -nonewline $stream $view
close $stream
puts "abstract: max_transition $max_transition ps on $inputs input pins and by default in $build_dir/${design}_$corner.lib"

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
