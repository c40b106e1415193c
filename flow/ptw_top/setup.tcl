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
set place_density 0.60
# The ports stand beyond the slices, so global placement ignores them, or it crowds the port logic against the slices and diverges.
set place_options {-skip_io}
set repair_design_options {}
# Repair buffers that land over a slice move to the spine or a strip, up to 140 um away.
set legalize_options {-max_displacement {140 40}}
