# Flat timing across the hierarchy

set corner $::env(CORNER)
set report $::env(REPORT)
set no_spef [expr {[info exists ::env(NO_SPEF)] && $::env(NO_SPEF) eq "1"}]
set max_unannotated [expr {[info exists ::env(MAX_UNANNOTATED)] ? $::env(MAX_UNANNOTATED) : 10}]
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff"}]
set slice_master ptw_slice
set slice_clock_port core_clk
set srams {fakeram7_128x64 fakeram7_64x28 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64}
set slice_srams {fakeram7_64x28 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64}

file mkdir [file dirname $report]
set stream [open $report w]
close $stream

proc say {line} {
  puts "flat_timing: $line"
  set stream [open $::report a]
  puts $stream $line
  close $stream
}

proc fail {message} {
  say "FAIL $::corner: $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    fail "missing input $path"
  }
  return $path
}

# Read one figure from a level's own sign-off report
proc own_figure {level key} {
  set path $::signoff_dir/$level/report.json
  if {![file readable $path]} {
    return "no report"
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp "\"$key\": (\[-0-9.eE+\]+)" $text -> value]} {
    return "not in report"
  }
  return [format "%.1f" [expr {$value * 1000}]]
}

# Check the inputs before reading anything
if {$corner ni {SS TT FF}} {
  fail "CORNER must be SS, TT or FF"
}
set slice_netlist [need $::env(SLICE_NETLIST)]
set top_netlist [need $::env(TOP_NETLIST)]
set sdc [need $::env(SDC)]
if {!$no_spef} {
  set slice_spef [need $::env(SLICE_SPEF)]
  set top_spef [need $::env(TOP_SPEF)]
}
say "corner $corner, netlists $slice_netlist and $top_netlist, [expr {$no_spef ? {no parasitics} : "parasitics $top_spef and $slice_spef"}]"

# Read the cells of every threshold flavour and the SRAM views
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty [need $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib.gz]
  }
  read_liberty [need $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
foreach sram $srams {
  read_liberty [need $lib_dir/$sram.lib]
}

# Link the top with the slice's own netlist under each slice instance
read_verilog $slice_netlist
read_verilog $top_netlist
if {[catch {link_design ptw_top} message]} {
  fail "link_design: $message"
}
set unlinked {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $inst] ([get_name [$inst cell]])"
  }
}
set slices {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq $slice_master} {
    lappend slices [get_full_name $inst]
  }
}
say "linked ptw_top: [sta::network_leaf_instance_count] leaf instances, slices [join $slices {, }]"
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances have no Liberty cell, first [join [lrange $unlinked 0 4] {, }]"
}
if {[llength $slices] != 4} {
  fail "[llength $slices] instances of $slice_master, not 4"
}

# Annotate the top's nets and each slice's nets at its instance
if {!$no_spef} {
  if {[catch {read_spef $top_spef} message]} {
    fail "read_spef $top_spef: $message"
  }
  foreach slice $slices {
    if {[catch {read_spef -path $slice $slice_spef} message]} {
      fail "read_spef -path $slice $slice_spef: $message"
    }
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    fail "report_parasitic_annotation gave no count"
  }

  # Count only drivers with a load, because extraction writes no net for an output left open
  set unannotated {}
  set open_outputs 0
  foreach {-> name} [regexp -all -line -inline {^ (\S+)$} $annotation] {
    set pin [sta::find_pin $name]
    set loads 1
    if {$pin ne "NULL"} {
      set loads 0
      set net [$pin net]
      if {$net ne "NULL"} {
        set pins [$net connected_pin_iterator]
        while {[$pins has_next]} {
          if {[[$pins next] is_load]} {
            incr loads
          }
        }
        $pins finish
      }
    }
    if {$loads} {
      lappend unannotated $name
    } else {
      incr open_outputs
    }
  }
  say "unannotated drivers with loads: [llength $unannotated] (at most $max_unannotated), and $open_outputs open outputs"
  if {[llength $unannotated] > $max_unannotated} {
    fail "[llength $unannotated] drivers have no parasitics, first [join [lrange $unannotated 0 4] {, }]"
  }
}

# Read the top's functional constraints on the built tree
# A synthesized netlist has no tree, so its clocks stay ideal.
set ::clock_tree_built [expr {!$no_spef}]

# Tie the slices' clock inputs and the top's SRAM clock pins low while the constraints are read
# The top's own sign-off run sees the slices and SRAMs as macros and counts only the top's registers
# in the mean clock arrival, so the port budgets must count from that mean here too.
set hidden_clock_pins {}
if {!$no_spef} {
  foreach slice $slices {
    set loads [get_pins -of_objects [get_nets $slice/$slice_clock_port]]
    if {![llength $loads]} {
      fail "no cell inside $slice takes $slice_clock_port"
    }
    lappend hidden_clock_pins {*}$loads
  }
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[get_property [$pin instance] ref_name] in $srams && [lsearch -exact $slices [lindex [split $name /] 0]] < 0} {
      lappend hidden_clock_pins $pin
    }
  }
  set_case_analysis 0 $hidden_clock_pins
}
if {[catch {read_sdc $sdc} message]} {
  fail "read_sdc $sdc: $message"
}

# Report the mean the port budgets count from, then release the hidden pins
if {!$no_spef} {
  foreach clock {core_clk ring_clk} {
    say [format "port budgets on %s count from the top's mean arrival %.1f ps (top's own sign-off %s ps)" \
      $clock [mean_clock_arrival $clock] [own_figure ptw_top clock_arrival_${clock}_func_$corner\_ns]]
  }
  unset_case_analysis $hidden_clock_pins
  set_propagated_clock [all_clocks]
}
say "clocks [expr {$no_spef ? {ideal} : {propagated}}], [llength $hidden_clock_pins] clock pins hidden while the constraints were read"

# Keep the 10% derate of the slice's typical-only SRAM views, as in the slice's own constraints
set slice_sram_cells [get_lib_cells [lmap sram $slice_srams {string cat */ $sram}]]
set_timing_derate -early 0.90 -cell_delay $slice_sram_cells
set_timing_derate -late 1.10 -cell_delay $slice_sram_cells

# Report the whole design
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
say [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
say [format "hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 5 -format summary >> $report
  report_checks -path_delay $side -fields {slew capacitance fanout input_pin} -digits 1 >> $report
}

# Report the worst paths through the slices' pins
set boundary [get_pins [lmap slice $slices {string cat $slice /*}]]
set crossing [dict create]
foreach side {max min} {
  set paths [find_timing_paths -through $boundary -path_delay $side -group_path_count 1 -sort_by_slack]
  dict set crossing $side [expr {[llength $paths] ? [[lindex $paths 0] slack] : "none"}]
  report_checks -through $boundary -path_delay $side -group_path_count 10 -format summary >> $report
  report_checks -through $boundary -path_delay $side -fields {slew capacitance fanout input_pin} -digits 1 >> $report
}

# Report the worst paths within the slices
set slice_registers {}
foreach register [all_registers -cells] {
  if {[lsearch -exact $slices [lindex [split [get_full_name $register] /] 0]] >= 0} {
    lappend slice_registers $register
  }
}
set inside [dict create]
foreach side {max min} {
  set paths [find_timing_paths -from $slice_registers -to $slice_registers -path_delay $side -group_path_count 1 -sort_by_slack]
  dict set inside $side [expr {[llength $paths] ? [[lindex $paths 0] slack] : "none"}]
}

proc ps {value} {
  return [expr {[string is double -strict $value] ? [format "%.1f" [sta::time_sta_ui $value]] : $value}]
}

say ""
say [format "%-22s %8s %8s" "$corner slack (ps)" setup hold]
say [format "%-22s %8s %8s" "flat, whole design" [format %.1f $setup_wns] [format %.1f $hold_wns]]
say [format "%-22s %8s %8s" "flat, across slices" [ps [dict get $crossing max]] [ps [dict get $crossing min]]]
say [format "%-22s %8s %8s" "flat, inside slices" [ps [dict get $inside max]] [ps [dict get $inside min]]]
foreach level {ptw_slice ptw_top} {
  say [format "%-22s %8s %8s" "$level own" [own_figure $level setup_slack_func_$corner\_ns] \
    [own_figure $level hold_slack_func_$corner\_ns]]
}
foreach level {ptw_slice ptw_top} {
  if {!$no_spef && ![file readable $signoff_dir/$level/report.json]} {
    fail "no $signoff_dir/$level/report.json to compare with"
  }
}

if {$setup_wns < 0 || $hold_wns < 0} {
  fail [format "negative slack, setup %.1f ps, hold %.1f ps" $setup_wns $hold_wns]
}
say "PASS $corner"
