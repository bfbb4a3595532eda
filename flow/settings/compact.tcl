# -----------------------------------------------------------------------------
# compact.tcl : release 2.0 floorplan and placement settings
# -----------------------------------------------------------------------------

# =============================================================================
# Macro rows
# =============================================================================

# The mesh macros stand at the east ends of rows B and C, against the east
# core edge. Rows B and C start 59.60 um east of the west core edge
# and leave a crossing gap of 59.60 um between the second band macro and
# the mesh macro, where wires between the channels pass on the lower
# layers. Rows A and D start at the corridor of release 1.0.
set floorplan(rows) {
    A R0 {*u_bank_l0_r0_w0* *u_bank_l0_r0_w1*}
    B MX {*u_bank_l0_r1_w0* *u_bank_l0_r1_w1* *u_mesh?u_sram_even*}
    C R0 {*u_bank_l1_r0_w0* *u_bank_l1_r0_w1* *u_mesh?u_sram_odd*}
    D MX {*u_bank_l1_r1_w0* *u_bank_l1_r1_w1*}
}
set floorplan(row_x)             {A 100.32 B 59.60 C 59.60 D 100.32}
set floorplan(row_gaps)          {B {0 59.60} C {0 59.60}}
set floorplan(rows_to_east_edge) {B C}

# =============================================================================
# Keep-out
# =============================================================================

# NWell of the kit's cells reaches 0.24 um beyond the cell outline
set floorplan(well_overhang)     0.24

# =============================================================================
# Test control trees
# =============================================================================

# No spine east of the macros: the channel taps stand east of each port's
# own pin, at the channel mouths.
set scan(enable_tap_from_pin)    1

# =============================================================================
# Routing
# =============================================================================

# Layers closed in the die margin east of rows B and C
set floorplan(east_strip_layers) {Metal1 Metal2 Metal3 Metal4 Metal5}

# TopMetal1 tracks lie at a 2.28 um pitch, but a wire and its spacing take
# 3.28 um. The base block routes little on it, but here every wire between
# the channels climbs over rows B and C on TopMetal1, and with the full
# track count the detailed router met 3,000 to 5,000 violations there
# (run F2), so the global router counts 2.28 / 3.28 of the tracks.
set route(release_adjustment)    {TopMetal1 0.30}
