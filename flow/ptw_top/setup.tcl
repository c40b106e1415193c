# Top settings

set design ptw_top
set macro_masters {fakeram7_128x64}
set block_masters {ptw_slice}
set rtl_sources [concat rtl/ptw_pkg.sv [lsearch -all -inline -not [lsearch -all -inline -not -glob [lsort [glob rtl/*.sv]] rtl/ptw_slice*] rtl/ptw_pkg.sv]]
set sdc_file constraints/ptw_top.func.sdc

# Routing
set min_route_layer M2
set max_route_layer M7

# Placement
# Scan flops, port buffers and repair add about 45% to the cell area after global placement, so the target leaves room for them.
set place_density 0.45
# The ports stand beyond the slices, so global placement ignores them, or it crowds the port logic against the slices and diverges.
set place_options {-skip_io}
set repair_design_options {}
set legalize_options {}

# Scan chains on each clock, by scan_in index
set scan_chains {core_clk {36 37 38 39 40 41 42 43 44 45 46} ring_clk {47}}

# Global route capacity left to the router's detailed work, by layer
set route_adjustments {M2-M7 0.25}
