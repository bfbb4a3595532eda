# -----------------------------------------------------------------------------
# eco_metal.tcl : metal-only change of release 1.3
# -----------------------------------------------------------------------------

# =============================================================================
# Routing
# =============================================================================

# New branches stay on Metal4 and below, so the Metal5 and TopMetal1 masks
# and their vias do not change.
set eco_metal(route_bottom)    Metal2
set eco_metal(route_top)       Metal4

# Shapes of a gaining net this close (um) to its tap are left out of the
# scratch session, so that the router can reach the tap.
set eco_metal(tap_clearance)   0.3

# The branches stay inside the obstructions of the release 1.2 abstract on
# the layers they may use. A negative margin grows the blocked areas by
# as much, so that via enclosures and line ends keep inside too.
set eco_metal(gap_layers)      {Metal1 Metal2 Metal3 Metal4}
set eco_metal(gap_margin)      -0.2

# The blockages keep this far (um) from every held wire, the least metal
# spacing, so that none overlaps a wire and the router can close.
set eco_metal(blockage_spacing) 0.21
