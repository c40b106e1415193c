# Top clock tree

# Estimate clock wires on M5, whose resistance is a third of the platform's default clock wire
set_wire_rc -clock -layer M5

# Take the leaf-cache arrays off the clock nets, so that only the slices stand on the macro tree
# The tree builder balances each slice's clock pin by the insertion delay in its timing view.
set array_clocks [detach_clock_pins $macro_masters]

# Move clock sinks behind a new root buffer at their centre
proc buffer_sinks {source_net iterms name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] ${name}_root]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $net
  }
  [$root findITerm A] connect $source_net
  [$root findITerm Y] connect $net
  $root setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $root setPlacementStatus PLACED
  return $net
}

# Put the top's own clock sinks behind a root buffer of their own, so that only the slices' pins and that buffer stand
# on the clock port's net
# The tree builder lines the top's registers up with the slices' insertion delay by delay buffers ahead of them. With
# the gated and free registers on separate branches, each branch took its own 400 ps chain; launch and capture then
# shared nothing below the port, so the 5% derate on both chains cost about 60 ps of setup and as much of hold on paths
# between the top's own registers. Behind one buffer, the delay stands on their common path.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ni $block_masters} {
    lappend top_sinks $iterm
  }
}
set top_net [buffer_sinks $clock_net $top_sinks core_clk_top]
set top_root [$block findInst core_clk_top_root]
puts "clock: [llength $top_sinks] top sinks behind core_clk_top_root"

# Give the free-running port registers a root buffer of their own
# Port skew is judged against the port registers' mean, which the gated port registers set. On the shared register
# tree the free-running ones (the miss ports' status registers in the west bands, the L2 and pass-through handshakes)
# came up to 80 ps after that mean at SS in the third pass, so hold cells on their input paths cost setup. On a root
# of their own the tree builder balances them as a branch, as it does a clock gate's.
set port_registers [dict create]
set forward {}
set backward {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {core_clk ring_clk} || [$bterm getNet] eq "NULL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend forward [$bterm getNet]
  } else {
    lappend backward [$bterm getNet]
  }
}
set seen [dict create]
while {[llength $forward] + [llength $backward] > 0} {
  set next_forward {}
  set next_backward {}
  foreach direction {forward backward} {
    foreach net [set $direction] {
      if {[dict exists $seen $direction,$net]} {
        continue
      }
      dict set seen $direction,$net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {($direction eq "forward" && ![$iterm isInputSignal]) || ($direction eq "backward" && ![$iterm isOutputSignal])} {
          continue
        }
        if {[regexp {^(SDF|DFF)} $master]} {
          if {$direction eq "backward" || [[$iterm getMTerm] getName] eq "D"} {
            dict set port_registers $inst 1
          }
          continue
        }
        if {[regexp {^(ICG|DHL|DLL)} $master] || [[$inst getMaster] isBlock]} {
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND}} {
            continue
          }
          if {$direction eq "forward" && [$other isOutputSignal]} {
            lappend next_forward [$other getNet]
          } elseif {$direction eq "backward" && [$other isInputSignal]} {
            lappend next_backward [$other getNet]
          }
        }
      }
    }
  }
  set forward $next_forward
  set backward $next_backward
}
set port_sinks {}
foreach iterm [$top_net getITerms] {
  if {[$iterm isInputSignal] && [dict exists $port_registers [$iterm getInst]]} {
    lappend port_sinks $iterm
  }
}
buffer_sinks $top_net $port_sinks core_clk_port
puts "clock: [llength $port_sinks] of [dict size $port_registers] port registers free-running, behind core_clk_port_root"

# Build the tree from LVT buffers, sinks clustered near their registers
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 20 -apply_ndr none -dont_use_dummy_load

# Hang the arrays on the register tree next to them
attach_clock_pins $array_clocks

# Move each array one level up the tree and give it its own strong buffer at its pin
# The arrays stand at the spine's north end, about 80 um from the leaf-cache registers whose leaves they join. On a
# leaf, with a BUFx4 at the pin, their edge came 145 ps after the gated registers that write them at FF, and hold
# repair strung 700 ps (SS) of delay cells into the write data, which then missed setup by 130 ps.
foreach pair $array_clocks {
  set iterm [lindex $pair 0]
  set leaf [$iterm getNet]
  foreach driver [$leaf getITerms] {
    if {[$driver isOutputSignal]} {
      set parent [[[$driver getInst] findITerm A] getNet]
      $iterm disconnect
      $iterm connect $parent
      puts "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$leaf getName] to [$parent getName]"
      break
    }
  }
}
buffer_clock_pins $array_clocks BUFx12f_ASAP7_75t_L

# Move registers that the tree builder hung on a branch net to the nearest leaf below it
# A register on a branch net among leaf buffers takes the branch's early edge and its slow slew (one pass-through
# register at 50 ps before the port registers' mean and 71 ps of slew at TT, at placement).
set block [ord::get_db_block]
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers {}
  set leaves {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [$master getName]]} {
      lappend registers $iterm
    } elseif {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      lappend leaves [$iterm getInst]
    }
  }
  if {[llength $registers] == 0 || [llength $registers] * 4 > [llength $leaves]} {
    continue
  }
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance inf
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    incr moved
    puts [format "clock: %s moved from %s to the leaf of %s, %.1f um away" [[$iterm getInst] getName] [$net getName] \
      [$best getName] [ord::dbu_to_microns $best_distance]]
  }
}
puts "clock: $moved registers moved from branch nets to leaves"

# Split register leaves whose sinks span over 60 um between two buffers, each at the centre of its half
# The sixteen fill-valid registers, one in each port's band, share one gate, and the tree builder gave them two
# leaves of 105 um each (58 ps of clock slew at TT at placement, 73 ps once routed, against 60).
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
    } else {
      set sinks {}
      break
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2} {
    continue
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set axis [expr {[lindex $ys end] - [lindex $ys 0] >= [lindex $xs end] - [lindex $xs 0] ? 2 : 1}]
  set span [expr {$axis == 2 ? [lindex $ys end] - [lindex $ys 0] : [lindex $xs end] - [lindex $xs 0]}]
  if {$span <= [ord::microns_to_dbu 60]} {
    continue
  }
  set ordered [lsort -integer -index $axis $sinks]
  set half [expr {[llength $ordered] / 2}]
  set clone [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
  set clone_net [odb::dbNet_create $block [$net getName]_split]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [[$driver findITerm A] getNet]
  [$clone findITerm Y] connect $clone_net
  foreach {instance group} [list $driver [lrange $ordered 0 [expr {$half - 1}]] $clone [lrange $ordered $half end]] {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y
      incr sum_x $x
      incr sum_y $y
      if {$instance eq $clone} {
        $iterm disconnect
        $iterm connect $clone_net
      }
    }
    $instance setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $instance setPlacementStatus PLACED
  }
  incr split
  puts [format "clock: %s split, %d sinks over %.1f um" [$net getName] [llength $sinks] [ord::dbu_to_microns $span]]
}
puts "clock: $split register leaves split"

# Delay clock gates whose registers the tree builder clocked early against the median top register
# The tree builder balances a gated branch against the free ones only coarsely: on the placement estimate at SS, ten
# gates (the return and pass-through gates with over 500 registers each, and the leaf cache's read and compare gates
# among them) stood 16 to 33 ps before the median register at 617.4 ps, and each such step is skew on every path
# between their registers and the rest. Buffers ahead of the gate's clock pin delay its whole branch; a gate whose
# registers come more than 20 ps before the median gets one buffer a round, and the registers are timed again after
# each round.
proc register_gates {} {
  set gates [dict create]
  set gate_of_net [dict create]
  foreach pin [get_pins */CLK] {
    if {![regexp {^(SDF|DFF)} [get_property [$pin instance] ref_name]]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set start $net
    if {![dict exists $gate_of_net $start]} {
      set gate ""
      while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" || [[$driver getMaster] isBlock]} {
          break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
          set gate $driver
          break
        }
        if {![string match BUF* $master]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
      dict set gate_of_net $start $gate
    }
    set gate [dict get $gate_of_net $start]
    dict lappend gates [expr {$gate eq "" ? "free" : $gate}] [get_property $pin arrival_max_rise]
  }
  return $gates
}

set balance_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set added [dict create]
set gate_means [dict create]
set_propagated_clock [all_clocks]
for {set round 1} {$round <= 12} {incr round} {
  estimate_parasitics -placement
  set gates [register_gates]
  set arrivals [lsort -real [concat {*}[dict values $gates]]]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set early 0
  dict for {gate gate_arrivals} $gates {
    if {$gate eq "free"} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$gate_arrivals] / [llength $gate_arrivals]}]
    if {$round == 1} {
      dict set gate_means $gate [list [llength $gate_arrivals] $mean]
    }
    if {$median - $mean <= 20.0} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set source_net [$clock_pin getNet]
    set name "[$gate getName]_delay[expr {[dict exists $added $gate] ? [dict get $added $gate] : 0}]"
    set buffer [odb::dbInst_create $block $balance_master $name]
    set local [odb::dbNet_create $block ${name}_net]
    $local setSigType CLOCK
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $local
    $clock_pin disconnect
    $clock_pin connect $local
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict incr added $gate
    incr early
  }
  puts [format "clock: balance round %d, median register at %.1f ps, %d gates delayed" $round $median $early]
  if {$early == 0} {
    break
  }
}
dict for {gate count} $added {
  if {![dict exists $gates $gate]} {
    continue
  }
  set gate_arrivals [dict get $gates $gate]
  lassign [dict get $gate_means $gate] registers before
  puts [format "clock: gate %s, %d registers, %d buffers, from %.1f to %.1f ps" [$gate getName] $registers $count \
    $before [expr {[tcl::mathop::+ {*}$gate_arrivals] / [llength $gate_arrivals]}]]
}

# Line the slices' registers up with the top's own by taking delay buffers off the top's branch
# The tree builder balances a slice's clock pin by the clock tree paths of its timing view, whose span (289 to 443 ps
# at SS) is wider than where the slice's registers sit. In the second pass the slices' registers were clocked 67 ps
# before the spine's at SS (flat timing), which took that much from the setup of every path into a slice and from
# the hold of every path out of one. The slice's abstract stage writes the mean late arrival at its registers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set stream [open build/ptw_slice/ptw_slice_SS.clock]
set slice_latency [lindex [read $stream] 1]
close $stream
set top_arrivals {}
foreach pin [get_pins */CLK] {
  if {[regexp {^(SDF|DFF)} [get_property [$pin instance] ref_name]]} {
    lappend top_arrivals [get_property $pin arrival_max_rise]
  }
}
set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
set slice_pins [get_pins -of_objects [get_cells -filter "ref_name == ptw_slice"] -filter "name == core_clk"]
set slice_mean [expr {[tcl::mathop::+ {*}[lmap pin $slice_pins {get_property $pin arrival_max_rise}]] / [llength $slice_pins] + $slice_latency}]
set shift [expr {$top_mean - $slice_mean}]
puts [format "clock: top registers at %.1f ps, slices' registers at %.1f ps, %.1f ps apart" $top_mean $slice_mean $shift]

# Take the delay buffers nearest the top's root buffer off while their delay fits in the difference
set removed 0
set saved 0.0
set net [[$top_root findITerm A] getNet]
while {1} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match delaybuf_* [$driver getName]] || [llength [$net getITerms]] != 2} {
    break
  }
  set input_net [[$driver findITerm A] getNet]
  set delay [expr {[get_property [get_pins [$driver getName]/Y] arrival_max_rise] - [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
  if {$saved + $delay > $shift} {
    break
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  set net $input_net
  set saved [expr {$saved + $delay}]
  incr removed
}
puts [format "clock: %d delay buffers taken off the top's branch, %.1f ps" $removed $saved]
