# -----------------------------------------------------------------------------
# clocks_func.sdc : functional clocks
# -----------------------------------------------------------------------------

# Pixel clock, 116.16 MHz
create_clock -name pix_clk -period 8.6088 [get_ports pix_clk]
set_clock_uncertainty -setup 0.26 [get_clocks pix_clk]
set_clock_uncertainty -hold  0.05 [get_clocks pix_clk]

# Sensor link clock, 50 MHz, asynchronous to pix_clk
create_clock -name sns_clk -period 20.0 [get_ports sns_clk]
set_clock_uncertainty -setup 0.60 [get_clocks sns_clk]
set_clock_uncertainty -hold  0.05 [get_clocks sns_clk]
