# -----------------------------------------------------------------------------
# cts_release_1_2.tcl : clock tree settings of release 1.2
# -----------------------------------------------------------------------------

# =============================================================================
# Leaf cells
# =============================================================================

# A leaf cell moved to its driver's row over more than this climb drives
# its registers across a macro row. At size 2 such a leaf gave 211 ps at a
# register clock pin at the typical corner, over the 150 ps limit, so it
# takes a size 8.
set cts(long_climb)      150.0
set cts(climb_upsize)    {sg13g2_buf_1 sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8
                          sg13g2_inv_1 sg13g2_inv_8 sg13g2_inv_2 sg13g2_inv_8 sg13g2_inv_4 sg13g2_inv_8}
