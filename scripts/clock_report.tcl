# Clock insertion and skew

fconfigure stdout -buffering line

set scope $::env(SCOPE)
set corner $::env(CORNER)
set report $::env(REPORT)
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff"}]
set max_unannotated [expr {[info exists ::env(MAX_UNANNOTATED)] ? $::env(MAX_UNANNOTATED) : 10}]
set slice_master ptw_slice
set slice_clock_port core_clk
set srams {fakeram7_128x64 fakeram7_64x28 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64}
set worst_pair_count 3

file mkdir [file dirname $report]
close [open $report w]

# Print progress, and copy report lines to the report file
proc progress {line} {
  puts "clock_report: $line"
}

proc say {line} {
  progress $line
  set stream [open $::report a]
  puts $stream $line
  close $stream
}

proc fail {message} {
  say "FAIL $::scope $::corner: $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    fail "missing input $path"
  }
  return $path
}

# Check the inputs before reading anything
if {$scope ni {slice flat}} {
  fail "SCOPE must be slice or flat"
}
if {$corner ni {SS TT FF}} {
  fail "CORNER must be SS, TT or FF"
}
set slice_netlist [need $::env(SLICE_NETLIST)]
set slice_spef [need $::env(SLICE_SPEF)]
set sdc [need $::env(SDC)]
set levels ptw_slice
if {$scope eq "flat"} {
  set top_netlist [need $::env(TOP_NETLIST)]
  set top_spef [need $::env(TOP_SPEF)]
  lappend levels ptw_top
}
foreach level $levels {
  need $signoff_dir/$level/report.json
}
progress "$scope $corner: reading the libraries"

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

# Link the slice alone, or the top with the slice's netlist under each slice instance
read_verilog $slice_netlist
if {$scope eq "flat"} {
  read_verilog $top_netlist
}
set design [expr {$scope eq "flat" ? "ptw_top" : $slice_master}]
if {[catch {link_design $design} message]} {
  fail "link_design: $message"
}
set unlinked {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $inst]
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances have no Liberty cell, first [join [lrange $unlinked 0 4] {, }]"
}
set slices {}
if {$scope eq "flat"} {
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq $slice_master} {
      lappend slices [get_full_name $inst]
    }
  }
  if {[llength $slices] != 4} {
    fail "[llength $slices] instances of $slice_master, not 4"
  }
}
progress "linked $design: [sta::network_leaf_instance_count] leaf instances"

# Annotate the nets, each slice's at its instance in the flat design
set spef_reads [expr {$scope eq "flat" ? [list {} $top_spef] : [list {} $slice_spef]}]
foreach slice $slices {
  lappend spef_reads $slice $slice_spef
}
foreach {path spef} $spef_reads {
  progress "reading $spef[expr {$path eq {} ? {} : " at $path"}]"
  if {[catch {read_spef {*}[expr {$path eq {} ? {} : [list -path $path]}] $spef} message]} {
    fail "read_spef $spef: $message"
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
foreach {-> name} [regexp -all -line -inline {^ (\S+)$} $annotation] {
  set pin [sta::find_pin $name]
  set loads [expr {$pin eq "NULL"}]
  if {$pin ne "NULL" && [$pin net] ne "NULL"} {
    set pins [[$pin net] connected_pin_iterator]
    while {[$pins has_next]} {
      incr loads [[$pins next] is_load]
    }
    $pins finish
  }
  if {$loads} {
    lappend unannotated $name
  }
}
progress "unannotated drivers with loads: [llength $unannotated] (at most $max_unannotated)"
if {[llength $unannotated] > $max_unannotated} {
  fail "[llength $unannotated] drivers have no parasitics, first [join [lrange $unannotated 0 4] {, }]"
}

# Read the functional constraints on the built tree
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "read_sdc $sdc: $message"
}
set_propagated_clock [all_clocks]
progress "constraints read, timing the design"
worst_slack -max

# Find the edge on which a register's clock pin launches data
proc active_edge {pin} {
  set active ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# Give each clock's arrival at a pin, midway between its early and its late arrival, in ps
proc arrival {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
        continue
      }
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]]
      if {![dict exists $found $clock $side]} {
        dict set found $clock $side $time
      }
      dict set found $clock $side [tcl::mathfunc::$side $time [dict get $found $clock $side]]
    }
    $paths finish
  }
  set times {}
  dict for {clock sides} $found {
    if {[dict size $sides] == 2} {
      dict set times $clock [expr {([dict get $sides min] + [dict get $sides max]) / 2.0}]
    }
  }
  return $times
}

# Measure every register, SRAMs included, by clock and by pin
set arrivals {}
set clock_pin_of {}
set is_sram {}
set register_count 0
foreach pin [all_registers -clock_pins] {
  set instance [$pin instance]
  set name [get_full_name $pin]
  dict set clock_pin_of [get_full_name $instance] $name
  dict set is_sram $name [expr {[get_property $instance ref_name] in $srams}]
  set edge [active_edge $pin]
  if {$edge eq ""} {
    continue
  }
  set found [arrival $pin $edge]
  dict for {clock time} $found {
    dict set arrivals $clock $name $time
  }
  incr register_count [expr {[dict size $found] > 0}]
}
progress "measured $register_count clocked register pins, clocks [expr {[dict size $arrivals] ? [dict keys $arrivals] : {none}}]"

# Name the slice that holds a pin, or the spine
proc side {name} {
  set head [lindex [split $name /] 0]
  return [expr {$head in $::slices ? $head : "spine"}]
}

# Give count, min, mean and max, then the 10th, 50th and 90th percentiles
proc stats {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  return [list $count [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$sorted] / $count}] [lindex $sorted end] \
    [lindex $sorted [expr {$count / 10}]] [lindex $sorted [expr {$count / 2}]] [lindex $sorted [expr {$count * 9 / 10}]]]
}

# Group the flip-flops' arrivals by section
set groups {}
dict for {clock pins} $arrivals {
  dict for {pin time} $pins {
    if {[dict get $is_sram $pin]} {
      continue
    }
    set place [side $pin]
    if {$scope eq "slice"} {
      dict lappend groups "slice alone,$clock" $time
    } elseif {$place eq "spine"} {
      dict lappend groups "top's own registers,$clock" $time
    } else {
      dict lappend groups "slices, all four,$clock" $time
      dict lappend groups "$place,$clock" $time
    }
  }
}

# Read a level's own sign-off mean arrival
proc own_mean {level clock} {
  set stream [open $::signoff_dir/$level/report.json]
  set text [read $stream]
  close $stream
  if {![regexp "\"clock_arrival_${clock}_func_$::corner\_ns\": (\[-0-9.eE+\]+)" $text -> value]} {
    fail "$level's report gives no clock_arrival_${clock}_func_$::corner\_ns"
  }
  return [format "%.1f" [expr {$value * 1000}]]
}

# Print one section's insertion delay and skew, and give its mean
proc insertion_row {section clock {own -}} {
  if {![dict exists $::groups "$section,$clock"]} {
    fail "no flip-flop in section $section is clocked by $clock"
  }
  lassign [stats [dict get $::groups "$section,$clock"]] count low mean high
  say [format "%-24s %-9s %6d %7.1f %7.1f %7.1f %6.1f %9s" $section $clock $count $low $mean $high [expr {$high - $low}] $own]
  return $mean
}

say ""
say "$corner clock arrival at flip-flop clock pins (ps), midway between early and late, SRAMs left out"
say [format "%-24s %-9s %6s %7s %7s %7s %6s %9s" section clock pins min mean max skew sign-off]

# Report the slice alone
if {$scope eq "slice"} {
  insertion_row "slice alone" core_clk [own_mean ptw_slice core_clk]
  say "PASS $scope $corner"
  exit 0
}

# Report the top's own registers and the slices' registers from the top's clock ports
foreach clock {core_clk ring_clk} {
  insertion_row "top's own registers" $clock [own_mean ptw_top $clock]
}
insertion_row "slices, all four" core_clk
set slice_means {}
foreach slice $slices {
  dict set slice_means $slice [insertion_row $slice core_clk]
}

# Report each slice's clock input, at the cells that its clock port drives
say ""
say [format "%-24s %9s %9s %9s" "$corner slice clock (ps)" input registers inside]
foreach slice $slices {
  set times {}
  foreach pin [get_pins -of_objects [get_nets $slice/$slice_clock_port]] {
    set found [arrival $pin rise]
    if {[dict exists $found core_clk]} {
      lappend times [dict get $found core_clk]
    }
  }
  if {![llength $times]} {
    fail "core_clk reaches no cell at $slice/$slice_clock_port"
  }
  set input [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set mean [dict get $slice_means $slice]
  say [format "%-24s %9.1f %9.1f %9.1f" $slice $input $mean [expr {$mean - $input}]]
}
progress "tracing register pairs through the slices' pins"

# Pair the registers that reach each other through a slice pin
# Only enabled arcs are traced, so arcs that the test controls' case analysis disables are left out.
set pairs {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    if {[get_name $pin] eq $slice_clock_port} {
      continue
    }
    set launches [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled]
    if {![llength $launches]} {
      continue
    }
    set captures {}
    foreach end [get_fanout -from $pin -endpoints_only -flat -trace_arcs enabled] {
      set instance [get_full_name [$end instance]]
      if {[dict exists $clock_pin_of $instance]} {
        lappend captures [dict get $clock_pin_of $instance]
      }
    }
    foreach launch [lmap start $launches {get_full_name $start}] {
      foreach capture $captures {
        dict set pairs "$launch $capture" 1
      }
    }
  }
  progress "$slice: [dict size $pairs] pairs so far"
}

# Classify each pair and take capture minus launch arrival
set by_class {}
set crossing {}
dict for {pair _} $pairs {
  lassign $pair launch capture
  foreach clock [dict keys $arrivals] {
    if {![dict exists $arrivals $clock $launch] || ![dict exists $arrivals $clock $capture]} {
      continue
    }
    set from [side $launch]
    set to [side $capture]
    if {$from eq "spine" && $to eq "spine"} {
      set class "spine to spine"
    } elseif {$from eq "spine"} {
      set class "spine to slice"
    } elseif {$to eq "spine"} {
      set class "slice to spine"
    } else {
      set class [expr {$from eq $to ? "slice to same slice" : "slice to other slice"}]
    }
    set difference [expr {[dict get $arrivals $clock $capture] - [dict get $arrivals $clock $launch]}]
    dict lappend by_class "$class,$clock" $difference
    lappend crossing [list $difference $class $launch $capture]
  }
}

# Report the distribution in each class
say ""
say "$corner register pairs through the slices' pins, capture minus launch arrival (ps)"
say [format "%-32s %6s %7s %7s %7s %7s %7s %7s" "class, clock" pairs min p10 median p90 max mean]
foreach required {"spine to slice,core_clk" "slice to spine,core_clk"} {
  if {![dict exists $by_class $required]} {
    fail "no register pair in $required"
  }
}
foreach class [lsort [dict keys $by_class]] {
  lassign [stats [dict get $by_class $class]] count low mean high p10 median p90
  say [format "%-32s %6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $class $count $low $p10 $median $p90 $high $mean]
}

# Report the pairs with the latest and the earliest capture
set ranked [lsort -real -index 0 $crossing]
say ""
say "$corner pairs with the latest capture, which cost hold margin"
foreach pair [lrange [lreverse $ranked] 0 [expr {$worst_pair_count - 1}]] {
  lassign $pair difference class launch capture
  say [format "  %+7.1f  %-16s %s -> %s" $difference $class $launch $capture]
}
say "$corner pairs with the earliest capture, which cost setup margin"
foreach pair [lrange $ranked 0 [expr {$worst_pair_count - 1}]] {
  lassign $pair difference class launch capture
  say [format "  %+7.1f  %-16s %s -> %s" $difference $class $launch $capture]
}
say "PASS $scope $corner"
