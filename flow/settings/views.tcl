# -----------------------------------------------------------------------------
# views.tcl : corners and modes of the hand-off views
# -----------------------------------------------------------------------------

# =============================================================================
# Corners
# =============================================================================

# Kit corner of the cells and of the SRAM macros. The macros have no fast
# view at -40 C, so they take the one at -55 C.
set views(corners) {
    slow    {cells slow_1p08V_125C macros slow_1p08V_125C}
    typical {cells typ_1p20V_25C   macros typ_1p20V_25C}
    fast    {cells fast_1p32V_m40C macros fast_1p32V_m55C}
}

# =============================================================================
# Modes
# =============================================================================

# Each mode gets its SDC and a timing model at every corner. The Makefile's
# VIEWS_MODES and VIEWS_CORNERS must name the same.
set views(modes)        {func_aged func_fresh shift_aged shift_fresh}

# =============================================================================
# Extraction
# =============================================================================

set views(rcx_rules)    ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Ohms a cut, as the kit's technology LEF states them. The platform's wire
# values change them in the database, so they are set again before
# extraction.
set views(cut_ohms)     {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# =============================================================================
# Abstract
# =============================================================================

# Shapes are grown by this factor before they merge into obstructions
set views(lef_bloat)    10
