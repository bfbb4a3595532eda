# -----------------------------------------------------------------------------
# route.tcl : global and detailed routing, fill
# -----------------------------------------------------------------------------

# =============================================================================
# Global routing
# =============================================================================

# Capacity held back by layer. Metal2 carries most pin access, so it keeps
# the most room for the detailed router. TopMetal1 is the only vertical
# layer over the macro rows, and any cut there sent nets between the two
# channels around the rows, with slews of over 1 ns.
set route(adjustment)       {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15 TopMetal1 0.0}
set route(iterations)       100

# =============================================================================
# Repair on global routes
# =============================================================================

set route(repair_rounds)    2
set route(setup_margin)     0.0
set route(slew_margin)      40
set route(cap_margin)       40
set route(hold_margin)      0.05
set route(strong_buffer)    sg13g2_buf_8
set route(strong_size)      8
set route(strong_slew)      0.60
set route(case_ports)       {scan_en test_mode}
set route(antenna_cell)     sg13g2_antennanp
set route(antenna_margin)   10

# =============================================================================
# Detailed routing
# =============================================================================

set route(seed)             1
set route(end_iteration)    64
set route(time_limit)       3600

# Rounds in which trunk nets off their layers or rule are routed again,
# and the reach around a stray stretch within which other trunk nets are
# routed again with them
set route(trunk_rounds)     6
set route(trunk_margin)     10.0

# =============================================================================
# Fill
# =============================================================================

# Plain fill cells only, because the kit's decap cells break rule M1.b.
set route(fill_cells)       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
