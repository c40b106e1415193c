# Hand-off constraints

source scripts/handoff_session.tcl
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set signoff_dir $::env(SIGNOFF_DIR)
set copy $::env(COPY)
set report $::env(REPORT)
set original [handoff_need constraints/$level.$mode.sdc]

# Load the final database at one corner
puts "handoff_sdc: $level $mode $corner, reading build/$level/final.odb"
handoff_read_libraries $signoff_dir $corner
read_db [handoff_need build/$level/final.odb]
handoff_read_parasitics $signoff_dir $corner

# Read the constraints as sign-off does, after the clock tree
puts "handoff_sdc: sourcing $original"
set ::clock_tree_built 1
if {[catch { source $original } message]} {
  handoff_fail "$original: $message"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
handoff_settings

# Write the resolved copy under a title that says where it came from
file mkdir [file dirname $copy]
write_sdc -no_timestamp -digits 6 $copy.body
set stream [open $copy w]
puts $stream "# $level constraints, $mode mode, resolved at $corner for hand-off"
puts $stream "# Written by scripts/handoff_sdc.tcl from $original on build/$level/final.odb. The port delays keep the"
puts $stream "# reference register that /opt/signoff/sdc.tcl chose at $corner. Clocks are propagated; time in ps, capacitance in fF."
set body [open $copy.body]
puts -nonewline $stream [read $body]
close $body
close $stream
file delete $copy.body
puts "handoff_sdc: wrote $copy"

# Report the original session for the comparison
handoff_report $report
puts "handoff_sdc: wrote $report.sdc and $report.tsv"
