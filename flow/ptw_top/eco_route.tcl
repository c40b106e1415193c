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
# On the fifth pass the router's markers after the full repair stood on the line return buses whose drivers the
# slew step sized and on the register nets that it buffered, along the slices' edges (536 left after 64 passes),
# and the seventh pass's full repair left 227. The hold step alone adds delay cells at registers, and on a copy of
# the fourth pass's top 63 such cells and 12 buffers routed clean.
set eco_route_steps {slew hold}
set eco_route_retry_steps {hold}
