# -----------------------------------------------------------------------------
# eco_sync.tcl : functional ECO of release 1.1
# -----------------------------------------------------------------------------

# =============================================================================
# Clock sinks
# =============================================================================

# A new flop joins the nearest leaf of its clock that drives fewer than
# eight pins, and moves beside it. Past the reach a leaf cell of its own is
# added beside the flop, on the net that feeds the nearest leaf.
set eco_sync(fanout_limit)     8
set eco_sync(leaf_reach)       250.0

# =============================================================================
# Placement
# =============================================================================

# New cells only move, and the rest stay in place.
set eco_sync(max_displacement) 40

# =============================================================================
# Routing
# =============================================================================

# The touched nets are routed up to Metal5, below the top straps, and only
# inside the obstructions of the release 1.0 abstract on Metal1 to Metal5
# (blockages over its free areas, drawn in by the margin in um). New cells
# keep off the free areas of Metal2 and Metal3, grown by the reach in um.
set eco_sync(route_top)        Metal5
set eco_sync(gap_layers)       {Metal1 Metal2 Metal3 Metal4 Metal5}
set eco_sync(gap_margin)       0.0
set eco_sync(keep_off_layers)  {Metal2 Metal3}
set eco_sync(keep_off_reach)   1.0
# Nets with wires on these layers within the reach (um) of a new cell are
# in the way of its pins and are routed again with the touched nets.
set eco_sync(free_layers)      {Metal1 Metal2}
set eco_sync(free_reach)       0.5
