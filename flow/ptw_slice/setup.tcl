# Slice settings

set design ptw_slice
set macro_masters {fakeram7_64x28 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64}
set block_masters {}
set rtl_sources [concat rtl/ptw_pkg.sv rtl/ptw_clock_gate.sv rtl/ptw_ram.sv rtl/ptw_regfile.sv [lsort [glob rtl/ptw_slice*.sv]]]
set sdc_file constraints/ptw_slice.func.sdc

# Routing
set min_route_layer M2
set max_route_layer M5

# Placement
set place_density 0.45
set place_options {}
# Repair reads some slews below the limit that timing reports (357 ps against 320 ps after routing) and leaves them,
# so it repairs to a fifth below the limit.
set repair_design_options {-slew_margin 20}
set legalize_options {}

# Scan chains on each clock, by scan_in index
set scan_chains {core_clk {0 1 2 3 4 5 6 7 8}}

# Global route capacity left to the router's detailed work, by layer
set route_adjustments {M2-M5 0.25}

# Lay clock nets straight whose global routes reach over 10 um beyond their pins, on M3 and M4
# A clock branch whose guides reached 20 um beyond its pins put a port register 95 ps after the port registers'
# mean. M5 carries the slice's straps.
set route_clock_reach 10
set route_clock_layers {M3 M4}
