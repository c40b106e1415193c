# Top clock tree

# Estimate clock wires on M5, whose resistance is a third of the platform's default clock wire
set_wire_rc -clock -layer M5

# Take the leaf-cache arrays off the clock nets, so that only the slices stand on the macro tree
# The tree builder balances each slice's clock pin by the insertion delay in its timing view.
set array_clocks [detach_clock_pins $macro_masters]

# Put the top's own clock sinks behind a root buffer of their own, so that only the slices' pins and that buffer stand
# on the clock port's net
# The tree builder lines the top's registers up with the slices' insertion delay by delay buffers ahead of them. With
# the gated and free registers on separate branches, each branch took its own 400 ps chain; launch and capture then
# shared nothing below the port, so the 5% derate on both chains cost about 60 ps of setup and as much of hold on paths
# between the top's own registers. Behind one buffer, the delay stands on their common path.
set block [ord::get_db_block]
set port_net [[$block findBTerm core_clk] getNet]
set top_net [odb::dbNet_create $block core_clk_top]
$top_net setSigType CLOCK
set top_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] core_clk_top_root]
set sum_x 0
set sum_y 0
set moved 0
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] in $block_masters} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
  incr moved
  $iterm disconnect
  $iterm connect $top_net
}
[$top_root findITerm A] connect $port_net
[$top_root findITerm Y] connect $top_net
$top_root setLocation [expr {$sum_x / $moved}] [expr {$sum_y / $moved}]
$top_root setPlacementStatus PLACED
puts "clock: $moved top sinks behind core_clk_top_root"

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
