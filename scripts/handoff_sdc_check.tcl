# Hand-off constraints in a plain timer

source scripts/handoff_session.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set signoff_dir $::env(SIGNOFF_DIR)
set copy [handoff_need $::env(COPY)]
set netlist [handoff_need $::env(NETLIST)]
set report $::env(REPORT)

# Load the final netlist at one corner
puts "handoff_sdc: $level $corner, reading $netlist"
handoff_read_libraries $signoff_dir $corner
read_verilog $netlist
link_design $level
handoff_read_parasitics $signoff_dir $corner

# Read the copy alone
puts "handoff_sdc: reading $copy"
if {[catch { read_sdc $copy } message]} {
  handoff_fail "$copy: $message"
}
puts "handoff_sdc: read $copy"
if {[info commands ::at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
  handoff_fail "$copy loaded the sign-off helper"
}
handoff_settings

handoff_report $report
puts "handoff_sdc: wrote $report.sdc and $report.tsv"
