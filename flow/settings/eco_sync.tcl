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
