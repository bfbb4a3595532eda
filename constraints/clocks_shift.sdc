# -----------------------------------------------------------------------------
# clocks_shift.sdc : scan shift clocks
# -----------------------------------------------------------------------------

# Both clock ports shift at 25 MHz
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
create_clock -name sns_clk -period 40.0 [get_ports sns_clk]
set_clock_uncertainty -setup 0.60 [get_clocks {pix_clk sns_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {pix_clk sns_clk}]
