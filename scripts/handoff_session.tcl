# Hand-off timing session

proc handoff_fail {message} {
  puts "handoff_sdc: FAIL $message"
  exit 1
}

proc handoff_need {path} {
  if {![file readable $path]} {
    handoff_fail "missing input $path"
  }
  return $path
}

# Read the libraries that sign-off read at this corner, from its own session script
proc handoff_read_libraries {signoff_dir corner} {
  suppress_msg 1212
  set script [handoff_need $signoff_dir/timing/func/$corner/sta.tcl]
  set stream [open $script]
  set text [read $stream]
  close $stream
  if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> libraries] || [llength $libraries] == 0} {
    handoff_fail "$script names no libraries"
  }
  foreach library $libraries {
    read_liberty [handoff_need $library]
  }
}

# Annotate the design with sign-off's extraction at this corner
proc handoff_read_parasitics {signoff_dir corner} {
  set spef [handoff_need $signoff_dir/parasitics/$corner.spef]
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

# Time as sign-off does: on-chip variation, recovery, removal and clock gating checks
proc handoff_settings {} {
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

proc handoff_ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

proc handoff_path_line {stream label side from to} {
  set ends [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    puts $stream [join [list path $label none] \t]
    return
  }
  set worst [lindex [lsort -real -index 0 [lmap end $ends { list [$end slack] $end }]] 0 1]
  puts $stream [join [list path $label [handoff_ps [$worst slack]] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]] \t]
}

# Write what the timer holds: the constraints as written back, the clocks, and slacks
proc handoff_report {prefix} {
  write_sdc -no_timestamp -digits 6 $prefix.sdc
  set stream [open $prefix.tsv w]
  foreach clock [all_clocks] {
    puts $stream [join [list clock [get_name $clock] [handoff_ps [$clock period]] \
      [lmap edge [$clock waveform] { handoff_ps $edge }] [$clock is_propagated] \
      [lsort [lmap pin [$clock sources] { get_full_name $pin }]]] \t]
  }
  foreach side {max min} {
    puts $stream [join [list worst $side [format %.3f [worst_slack -$side]]] \t]
    puts $stream [join [list negative $side [format %.3f [total_negative_slack -$side]]] \t]
  }
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set data_pins [all_registers -data_pins]
  set clock_pins [all_registers -clock_pins]
  foreach side {max min} {
    handoff_path_line $stream input_$side $side $inputs $data_pins
    handoff_path_line $stream output_$side $side $clock_pins $outputs
  }
  close $stream
}
