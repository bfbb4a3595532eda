# -----------------------------------------------------------------------------
# eco_release_1_4.tcl : slew ECO settings of release 1.4
# -----------------------------------------------------------------------------

# =============================================================================
# Macro inputs
# =============================================================================

# The macros' Liberty limits their inputs to 0.5952 ns at the slow corner.
# The sign-off takes the slow corner's capacitance as the rules' times 1.12,
# which the extraction here does not, so A_DIN[28] of u_bank_l1_r0_w1 came
# out at 0.646 ns in the first layout of release 1.4 after a clean ECO.
# The aim is the limit over 1.12, less 2 %.
set eco(macro_aim)  0.52

# Buffer in front of a macro input whose net has the strongest driver
set eco(macro_buffer) sg13g2_buf_4
