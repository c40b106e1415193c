# Top clock tree

# Estimate clock wires on M5, whose resistance is a third of the platform's default clock wire
set_wire_rc -clock -layer M5

# Take the leaf-cache arrays off the clock nets, so that only the slices stand on the macro tree
# The tree builder balances each slice's clock pin by the insertion delay in its timing view.
set array_clocks [detach_clock_pins $macro_masters]

# Build the tree from LVT buffers, sinks clustered near their registers
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -apply_ndr none -dont_use_dummy_load

# Hang the arrays on the register tree next to them
attach_clock_pins $array_clocks

# Give each array its own buffer at its pin
# The arrays stand at the spine's north end, about 80 um from the leaf-cache registers whose leaves they join, and
# that wire on a leaf slowed its registers and put the arrays' edge 450 ps after theirs.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach pair $array_clocks {
  set iterm [lindex $pair 0]
  set leaf [$iterm getNet]
  set name "[[$iterm getInst] getName]_clock"
  set buffer [odb::dbInst_create [ord::get_db_block] $buffer_master ${name}_buffer]
  set local [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $local setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $local
  $iterm connect $local
  set box [$iterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}
