# Slice clock tree

# Estimate clock wires on M5, whose resistance is a third of the platform's default clock wire
set_wire_rc -clock -layer M5

# Take the arrays off the clock nets, so that the tree builder gives them no macro tree of their own
set array_clocks [detach_clock_pins $macro_masters]

# Build the tree from LVT buffers, sinks clustered near their registers
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -apply_ndr none -dont_use_dummy_load

# Hang the arrays on the register tree next to them
attach_clock_pins $array_clocks

# Give each array its own buffer at its pin
# Hung straight on a leaf, the tag array's and the line buffer's clock pins took one leaf's slew to 119.8 ps at TT
# against the 60 ps limit (first sign-off run).
buffer_clock_pins $array_clocks BUFx4_ASAP7_75t_L
