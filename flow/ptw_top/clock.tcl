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
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -apply_ndr none -dont_use_dummy_load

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
