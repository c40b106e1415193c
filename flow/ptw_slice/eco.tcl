# Slice ECO

# Swap failing setup paths to SLVT
swap_setup_paths

# Slow the drivers of near-failing hold paths
slow_hold_drivers

# Speed up the delay buffers of late port registers
speed_up_port_clocks
