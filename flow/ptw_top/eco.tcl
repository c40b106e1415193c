# Top ECO

# Extract again with every net named apart from the cells, then read the constraints again
# A net named like a cell (the port buffers' nets, such as input648) took no parasitics from the file, so the fifth
# pass's ECO timed the wire from miss_vpn[13]'s buffer at 0.5 fF, where sign-off found 23.9 fF and 151 ps, and
# ended at +1.9 ps of setup against sign-off's -45.6 ps. The port budgets count from the mean clock arrival that the
# constraints measure when they are read, so they are read after the wires.
set renamed [rename_nets_apart]
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build_dir/9_eco_top.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/9_eco_top.spef
}
read_sdc $sdc_file
unset_case_analysis [get_ports {scan_en test_mode}]
puts [format "eco: %d nets named apart from cells, setup %.1f ps, hold %.1f ps" $renamed \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Swap failing setup paths to SLVT, leaving the clock tree's cells as built
# With the tree's cells swapped too, the fourth pass's ECO put the core clock's root and the leaf cache's read branch
# on SLVT; the read registers then launched 123 ps before the compare registers that they feed, and hold missed by
# 46.4 ps at SS on 27 such paths at sign-off. With the tree left alone, the same routed design read hold -13.6 ps
# (FF) and setup -81.6 ps, against -121.5 ps. Paths within 15 ps of failing are swapped too, for the difference
# between this extraction and sign-off's.
swap_setup_paths 0 15

# Swap the clock gates whose enables come near missing setup to SLVT, then slow the capture clocks of what is left
# On the twelfth pass the swaps above left setup at -22.3 ps (SS), on the enables of the leaf cache's hit FIFO gates
# and the done FIFOs' entry gates: the gates took the clock 230.7 ps before the launching register, every cell of
# the enable logic was SLVT, and the RVT gate's setup time was 68.0 ps. On that design the gate swaps left -5.9 ps on
# a leaf read register clocked through the read gate, and two leaf buffers of the read clock slowed to RVT left
# +1.9 ps, hold unchanged.
swap_clock_gates 15 10
delay_capture_clocks 15 10

# Slow the drivers of near-failing hold paths
slow_hold_drivers

# Bring the port registers' clocks toward their mean
balance_port_clocks
