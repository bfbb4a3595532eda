# -----------------------------------------------------------------------------
# exceptions.sdc : crossings, asynchronous inputs and test paths
# -----------------------------------------------------------------------------

# Bound on every crossing, from the specification's limits
set crossing_bound 8.0

# =============================================================================
# Sensor-link FIFO
# =============================================================================

set link u_sensor_link
set fifo $link.u_fifo

# Gray write pointer into the pix_clk synchronizer: one bit changes per
# write, so only the delay needs a bound, and no hold check applies.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells $fifo.wr_gray*] -to [get_cells "$fifo.u_wr_gray_sync.stage\[0\]*"]
set_false_path -hold -from [get_cells $fifo.wr_gray*] -to [get_cells "$fifo.u_wr_gray_sync.stage\[0\]*"]

# Gray read pointer into the sns_clk synchronizer, as above.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells $fifo.rd_gray*] -to [get_cells "$fifo.u_rd_gray_sync.stage\[0\]*"]
set_false_path -hold -from [get_cells $fifo.rd_gray*] -to [get_cells "$fifo.u_rd_gray_sync.stage\[0\]*"]

# FIFO words are read on pix_clk only after the synchronized write pointer
# shows them written, so they are stable when sampled.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells $fifo.g_entry*entry_q*] -to [get_clocks pix_clk]
set_false_path -hold -from [get_cells $fifo.g_entry*entry_q*] -to [get_clocks pix_clk]

# Sensor side up, into the pix_clk synchronizer that makes link_clear
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells $link.sns_up*] -to [get_cells "$link.u_clear_sync.stage\[0\]*"]
set_false_path -hold -from [get_cells $link.sns_up*] -to [get_cells "$link.u_clear_sync.stage\[0\]*"]

# =============================================================================
# Asynchronous resets, functional modes
# =============================================================================

# The shift modes hold both resets high by case analysis.
if {$kasane_mode eq "func"} {
    set reset_ports [get_ports {pix_rst_n sns_rst_n}]
    set reset_synchronizers [get_cells *reset_sync.stage*]

    # Resets assert asynchronously and are released through reset
    # synchronizers, so they get a delay bound and no budget or hold check.
    # The bound ends at the synchronizers' own flip-flops, the only reset
    # pins that the ports reach while test_mode is low.
    set_max_delay $crossing_bound -from $reset_ports -to $reset_synchronizers

    # The hold exception names the ports alone, so that it covers the same
    # endpoints and a timing model keeps it: the model writer drops a
    # false path that ends on internal cells, and then gave both ports
    # hold arcs that flat timing does not have.
    set_false_path -hold -from $reset_ports
}

# =============================================================================
# Ports outside their own mode
# =============================================================================

# The scan ports carry shift data only, and the functional ports are
# neither driven nor observed by the tester during shift. Where a port has
# no budget in this mode, a delay bound keeps its paths checked.
if {$kasane_mode eq "func"} {
    set idle_inputs  [get_ports {scan_in[*]}]
    set idle_outputs [get_ports {scan_out[*]}]
} else {
    set idle_inputs  [get_ports {fs_tdata[*] fs_tvalid fs_tlast fs_tuser sns_tdata[*] sns_tvalid sns_tlast}]
    set idle_outputs [get_ports {fs_tready sns_tready px_data[*] px_de px_hsync px_vsync}]
}
set_max_delay $crossing_bound -from $idle_inputs
set_false_path -hold -from $idle_inputs
set_max_delay $crossing_bound -to $idle_outputs
set_false_path -hold -to $idle_outputs
