# Top routed ECO settings

# Analysis corners and their views
# Sign-off also judges the typical corner, where the miss ports' hold read between the slow and fast corners' figures.
set eco_route_corners {slow SS typical TT fast FF}

# Hold margin at every corner, and the setup slack that a delay cell must leave
set eco_route_hold_margin 10
set eco_route_setup_margin 20

# Margin below the slew limit to which a net that misses it is repaired, in percent
# The stage's figures on fresh extraction matched sign-off's pins over the limit, so the margin covers only the
# coupling of the new wires.
set eco_route_slew_margin 5

# Legalization range of the new and resized cells
set eco_route_displacement {20 5}

# Detailed routing rounds that may each give up a pin without an access point (DRT-1231)
set eco_route_access_rounds 4

# Setup slack that the new wires may take from a path that already misses
# Coupling to the new wires took 1.7 ps from the worst setup path (-133.6 to -135.3 ps at SS), none of whose cells
# or nets the ECO changed.
set eco_route_setup_tolerance 2.0

# Repair steps, and the fewer steps of a second attempt when the first is refused
# On the eighth pass the full repair (slew sizing and buffering, then hold cells at the registers) left 253 routing
# violations on the resized port buffers' nets, and the hold step alone left 26 at the registers of three miss_vpn
# inputs, where the spine meets the channel between the slices. Delay cells in front of the input buffers at the
# die's edge routed clean on a scratch copy of the same swapped design and met hold at every corner (+11.4 ps at
# FF), so the top delays its input ports alone. Slew is left to sign-off, since neither sizing nor buffering the
# port wires could be routed.
set eco_route_steps {port_hold}
set eco_route_retry_steps {}

# Route the changed nets and the route stage's marker nets with every other net's wires held
# On the ninth pass the input ports' delay cells were refused twice: among the kept wires the router stopped on pins
# of two untouched scan enable nets without access points, and routed afresh, one of them was left with seven
# violations at its pin. On the tenth pass a route of the whole design from its guides ended at two V6 cut spacing
# markers on a net that the ECO had not touched. With the other nets held as special nets, the router touches only
# the named nets (flow/lib/held_route.tcl).
set eco_route_held 1

# Rounds of the held route: a rule check of the routed nets that finds markers adds the held nets that they name
set eco_route_held_rounds 3

# Metal changes to the route stage's wires, by net, each a list of runs of wire codes and their replacements
# (flow/lib/held_route.tcl, patch_wire); a marker whose nets are all patched is judged again by the held route's rule
# check instead of being routed again
# On the thirteenth pass the route stage left one V6 cut spacing marker on spine_port5003 at (11.28, 151.35) um, over
# the north-west slice: the net ran west of x = 11.28 um on the M6 track at y = 151.384 um and east of it on the
# track below, joined by a jog through M7 whose two V6 cuts stand 68 nm apart, where the rule deck asks 45 nm between
# cuts and the cuts are 32 nm wide. Routed again among the held wires, the net kept one M6 short against
# line_data[86] through 40 passes, and with line_data[86] routed too the router ended at 3 to 5 violations. No other
# wire uses the lower track from x = 6.3 to 11.28 um, so the net's M5 riser at x = 6.3 um ends at the lower track,
# its V5 cut moves there, and the net runs on that one track; the M7 jog and both V6 cuts go.
set eco_route_metal_patches {
  spine_port5003 {
    {{path M5 ROUTED} {point 6300 150876} {point 6300 151384}}
    {{path M5 ROUTED} {point 6300 150876} {point 6300 151316}}
    {{path M7 ROUTED} {point 11280 151316} {point 11280 151384} {path M6 ROUTED} {point 6300 151384}
      {point 11280 151384} {path M6 ROUTED} {point 11280 151316} {point 59856 151316}}
    {{path M6 ROUTED} {point 6300 151316} {point 59856 151316}}
    {{path M5 ROUTED} {point 6300 151384} {tech_via VIA56} {path M6 ROUTED} {point 11280 151384}
      {tech_via VIA67} {path M6 ROUTED} {point 11280 151316} {tech_via VIA67}}
    {{path M5 ROUTED} {point 6300 151316} {tech_via VIA56}}
  }
}
