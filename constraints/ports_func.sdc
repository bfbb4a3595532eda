# -----------------------------------------------------------------------------
# ports_func.sdc : functional interface budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set pix_outside [at_mean_arrival pix_clk]
set sns_outside [at_mean_arrival sns_clk]

# =============================================================================
# Frame stream, west edge, pix_clk
# =============================================================================

set_input_delay  {*}$pix_outside -max 3.9 [get_ports {fs_tdata[*] fs_tvalid fs_tlast fs_tuser}]
set_input_delay  {*}$pix_outside -min 0.0 [get_ports {fs_tdata[*] fs_tvalid fs_tlast fs_tuser}]
set_output_delay {*}$pix_outside -max 3.9 [get_ports fs_tready]
set_output_delay {*}$pix_outside -min 0.0 [get_ports fs_tready]

# =============================================================================
# Sensor link, west edge, sns_clk
# =============================================================================

set_input_delay  {*}$sns_outside -max 10.0 [get_ports {sns_tdata[*] sns_tvalid sns_tlast}]
set_input_delay  {*}$sns_outside -min 0.0  [get_ports {sns_tdata[*] sns_tvalid sns_tlast}]
set_output_delay {*}$sns_outside -max 10.0 [get_ports sns_tready]
set_output_delay {*}$sns_outside -min 0.0  [get_ports sns_tready]

# =============================================================================
# Pixel output, east edge, pix_clk
# =============================================================================

set_output_delay {*}$pix_outside -max 3.4 [get_ports {px_data[*] px_de px_hsync px_vsync}]
set_output_delay {*}$pix_outside -min 0.0 [get_ports {px_data[*] px_de px_hsync px_vsync}]
