# -----------------------------------------------------------------------------
# settings.tcl : chip-level pin-access trial settings
# -----------------------------------------------------------------------------

# =============================================================================
# Floorplan
# =============================================================================

# Block corners and the die edges sit on whole tracks of the cells' grid
# (0.48 um across, 0.42 um up), so the block pins lie on routing tracks.
set chip(track_x)      0.48
set chip(track_y)      0.42
set chip(margin_x)     201.60
set chip(margin_y)     201.60
set chip(gap)          302.40
set chip(left)         {u_eye_left  R0}
set chip(right)        {u_eye_right MY}

# Top pins for block pins that face the other block stand on the nearer
# die edge, in the gap, starting this far from the block and one pitch apart
set chip(gap_inset)    19.20
set chip(gap_pitch)    4.80
set chip(pin_length)   0.72

# =============================================================================
# Routing
# =============================================================================

set chip(route_bottom) Metal2
set chip(route_top)    TopMetal2
set chip(edge_layer)   {west Metal3 east Metal3 south Metal2 north Metal2}
