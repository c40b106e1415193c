# Top ECO

# Swap failing setup paths to SLVT, leaving the clock tree's cells as built
# With the tree's cells swapped too, the fourth pass's ECO put the core clock's root and the leaf cache's read branch
# on SLVT; the read registers then launched 123 ps before the compare registers that they feed, and hold missed by
# 46.4 ps at SS on 27 such paths at sign-off. With the tree left alone, the same routed design read hold -13.6 ps
# (FF) and setup -81.6 ps, against -121.5 ps.
swap_setup_paths 0

# Slow the drivers of near-failing hold paths
slow_hold_drivers

# Bring the port registers' clocks toward their mean
balance_port_clocks
