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
# Each compute-unit port's registers stand in a band of the spine's west edge during global placement, level with
# the port's pins. Left to the placer, all sixteen ports' registers gathered in 22 um of height and the pins spread
# over 200 um, so the port wires ran up to 120 um along the spine after crossing the slice.
set place_groups flow/ptw_top/bands.tcl
set port_band_width 8.64
# Repair reads the return data's driver slews below the limit that timing reports (355 ps against 320 ps) and leaves
# them, so it repairs to a fifth below the limit.
set repair_design_options {-slew_margin 20}
# Repair buffers on the port wires stand over the slices, up to 60 um from a row
set legalize_options {-max_displacement {120 120}}

# Scan chains on each clock, by scan_in index
set scan_chains {core_clk {36 37 38 39 40 41 42 43 44 45 46} ring_clk {47}}

# Global route capacity left to the router's detailed work, by layer
# M6 takes no derate, because the port wires cross the slices on it in straight runs without vias, and global
# routing counts all of its tracks there.
set route_adjustments {M2-M7 0.25 M6 0.0}

# Lay straight the signal nets whose slew on the final guides exceeds 180 ps (56% of the limit) where they are kept
# from repair, the port wires across the slices, and 240 ps (75%) where repair could have mended them
# On the eighth pass the port wires came out up to 71% slower once routed than the guides' estimate. After the final
# repair, on the same guides with those wires laid straight, 8 other nets stood over 200 ps and 5 over 240 ps, all but
# one on the repair buffers of one net in the spine, which routed round it on M6 (324.6 ps at wire10100/A).
set route_straight_slew {kept 180 repaired 240}

# Lay clock nets straight whose global routes reach over 10 um beyond their pins
set route_clock_reach 10

# Keep V6 cuts 45 nm apart in detailed routing
# The technology file allows 34 nm between V6 cuts, while the rule deck asks for 45. On the platform's M6 tracks the
# router rarely met that, but at the top's 0.068 um pitch it dropped V6 cuts on neighbouring M6 tracks 36 nm apart
# (281 V6.S.1-2-3 markers, all on signal nets).
set route_cut_spacing {V6 0.045}

# Hold is repaired at the clock stage and by the ECO, because hold repair on the top's routed guides found 1,675
# endpoints and ran for over 20 minutes on one thread without finishing
set route_hold_repair 0

# Delay the input ports' hold paths on the final global route to 35 ps of slack
# In the second pass they missed hold at sign-off by up to 49 ps at SS after repair on placement estimates. In the
# fifth pass, with 20 ps here, the input paths missed by up to 12.6 ps at FF: the straightened clock nets and the
# routed wires took up to 32.6 ps from them, and the routed ECO could not route new cells among the spine's buses.
set route_port_hold_margin 35
# Delay every other hold path to 20 ps of slack
# The routed ECO only sizes and swaps cells, so hold left short on the final guides stays short at sign-off: the
# fourth pass's first global route left -49.3 ps of hold at SS after the port paths' delay cells. The sixth pass
# delayed every path to 35 ps and put 16,039 delay cells on the final guides, 6,264 of them on scan inputs, whose
# shift paths the fifth pass had closed at 20 ps; with the slices' input buffers they left 416 gcells congested
# beside the slices' pins.
set route_hold_margin 20

# Take back the delay cells ahead of failing setup endpoints before detailed routing, where hold allows
set route_hold_takeback 1

# Repair slew again after the final global route's delay cells
set route_final_slew_repair 1

# Route globally again after repair and legalization, rather than mending the touched routes
# On the top the incremental route after legalization ran for over 35 minutes in its maze stage without an end,
# where a full route with ten congestion rounds takes about 12.
set route_after_repair full
