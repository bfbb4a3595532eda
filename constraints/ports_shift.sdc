# -----------------------------------------------------------------------------
# ports_shift.sdc : scan port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set pix_outside [at_mean_arrival pix_clk]
set sns_outside [at_mean_arrival sns_clk]

# =============================================================================
# Scan data, south edge
# =============================================================================

# Chain 0 holds the sns_clk registers and chains 1 to 7 the pix_clk ones.
set_input_delay  {*}$sns_outside -max 10.0 [get_ports {scan_in[0]}]
set_input_delay  {*}$sns_outside -min 0.0  [get_ports {scan_in[0]}]
set_output_delay {*}$sns_outside -max 10.0 [get_ports {scan_out[0]}]
set_output_delay {*}$sns_outside -min 0.0  [get_ports {scan_out[0]}]
set_input_delay  {*}$pix_outside -max 10.0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$pix_outside -min 0.0  [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$pix_outside -max 10.0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$pix_outside -min 0.0  [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
