# -----------------------------------------------------------------------------
# views.tcl : corners, modes and checks of the hand-off views
# -----------------------------------------------------------------------------

# =============================================================================
# Corners
# =============================================================================

# Kit corner of the cells and of the SRAM macros, and the capacitance factor
# of the corner's extraction. The macros have no fast view at -40 C, so they
# take the one at -55 C.
set views(corners) {
    slow    {cells slow_1p08V_125C macros slow_1p08V_125C capacitance 1.12}
    typical {cells typ_1p20V_25C   macros typ_1p20V_25C   capacitance 1.00}
    fast    {cells fast_1p32V_m40C macros fast_1p32V_m55C capacitance 0.88}
}

# Cell Liberty comes from the kit's OpenROAD platform, which the sign-off
# reads, and differs from the kit's own later copy. The SRAM views come
# from the kit, as the platform lacks one of them and holds the other with
# a capacitance limit written as a string.
set views(cell_liberty)  platforms/ihp-sg13g2/lib
set views(macro_liberty) ihp-sg13g2/libs.ref/sg13g2_sram/lib

# =============================================================================
# Modes
# =============================================================================

# Each mode gets its SDC and a timing model at every corner. The Makefile's
# VIEWS_MODES and VIEWS_CORNERS must name the same.
set views(modes)        {func_aged func_fresh shift_aged shift_fresh}

# =============================================================================
# Extraction
# =============================================================================

# The rules that the layout stages and the sign-off extract with. They hold
# one model, so each corner scales this one extraction by the capacitance
# factor above, as the sign-off does.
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

# =============================================================================
# Checks
# =============================================================================

# A model arc may differ from flat timing by the larger of these
set views(model_tolerance_pct)  2.0
set views(model_tolerance_ns)   0.020

# Arcs that a model may give more pessimistic than flat timing, by up to
# the bound: kind, port and bound in ns. In release 1.2 the writer takes
# the setup of sns_tvalid against an sns_clk arrival up to 0.12 ns before
# that of its worst register (u_sensor_link.u_fifo.wr_ready, 0.993 ns
# against the earliest sink at 0.902 ns, slow corner), because the
# sns_clk sinks of the new layout spread over 0.18 ns. The model asks the
# chip for that much more setup time at the port, of its 10 ns budget,
# and never less.
# In release 2.0 the writer gives the hold of fs_tvalid 0.025 ns more than
# flat timing at the slow corner (-0.250 against -0.275 ns; the data reach
# u_band_fill through 11 cells from the west edge). The cause in the
# writer was not traced. The model asks the chip for that much more hold
# at the port, and never less.
set views(model_pessimism)      {setup sns_tvalid 0.150 hold fs_tvalid 0.040}

# The hand-off SDC must give the sign-off's worst slack within this share
set views(signoff_tolerance_pct) 2.0
