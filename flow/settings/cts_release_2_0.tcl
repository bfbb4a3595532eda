# -----------------------------------------------------------------------------
# cts_release_2_0.tcl : clock tree settings of release 2.0
# -----------------------------------------------------------------------------

# =============================================================================
# Tree
# =============================================================================

# Routing and repair widen the skew of the built tree by about 0.17 ns
# here, and the early derate adds as much again to the spread from the
# earliest early arrival (0.467 and 0.633 ns at a bound of 0.30 ns), so the
# tree is built to a tighter bound.
set cts(max_skew)        0.20

# =============================================================================
# Leaf cells
# =============================================================================

# As in release 1.2: a leaf cell moved over more than this climb takes a
# size 8, since a size 2 gave 211 ps at a register clock pin at the
# typical corner.
set cts(long_climb)      150.0
set cts(climb_upsize)    {sg13g2_buf_1 sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8
                          sg13g2_inv_1 sg13g2_inv_8 sg13g2_inv_2 sg13g2_inv_8 sg13g2_inv_4 sg13g2_inv_8}

# =============================================================================
# Trunk
# =============================================================================

# No spine: the repeater of each clock and its channel 1 tap stand this
# far east of the clock pin, and the trunk between them climbs over rows
# C and B on TopMetal1.
set cts(climb_offset)    20.0

# =============================================================================
# Checks
# =============================================================================

# The skew target holds also for the spread from the earliest early
# arrival, which adds the early derate's own margin
set cts(early_spread_target)  0.6
