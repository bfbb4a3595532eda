# -----------------------------------------------------------------------------
# fix_credit.sdc : fix credit crossing of release 2.1
# -----------------------------------------------------------------------------

# Fix credit toggle into the sns_clk synchronizer. It changes once for each
# returned fix, so only the delay needs a bound, and no hold check applies.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells $link.fix_freed*] -to [get_cells "$link.u_freed_sync.stage\[0\]*"]
set_false_path -hold -from [get_cells $link.fix_freed*] -to [get_cells "$link.u_freed_sync.stage\[0\]*"]
