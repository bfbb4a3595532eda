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

