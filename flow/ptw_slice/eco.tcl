# Slice ECO

# Swap failing setup paths to SLVT
swap_setup_paths

# Slow the drivers of near-failing hold paths
slow_hold_drivers

# Bring the port registers' clocks toward their mean
balance_port_clocks
