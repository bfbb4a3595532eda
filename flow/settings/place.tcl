# -----------------------------------------------------------------------------
# place.tcl : placement, scan and timing settings
# -----------------------------------------------------------------------------

# =============================================================================
# Global placement
# =============================================================================

set place(density)             0.62
set place(max_displacement)    50

# Repair keeps to plain logic: no delay cells before hold repair, no gates
set place(dont_use)            {sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
                                sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# =============================================================================
# Scan
# =============================================================================

set scan(enable_port)          scan_en
set scan(chains)               {sns_clk 0 pix_clk {1 2 3 4 5 6 7}}
set scan(swap)                 {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# First stages of synchronizers, which never end a chain; names are
# matched without the escapes that the netlist gives brackets
set scan(first_stages)         {*_reset_sync.stage1_n* *_sync.stage\[0\]*}

# Test control trees: a root at the port and a tap at each channel mouth
# in the spine, east of the clock trunk taps
set scan(enable_ports)        {scan_en test_mode}
set scan(enable_root)         sg13g2_buf_16
set scan(enable_tap)          sg13g2_buf_16
set scan(enable_tap_offset)   60.0
set scan(enable_inverse)      sg13g2_inv_4

# Band height of the serpentine that orders each chain, and the buffer at
# each scan output
set scan(band)                40.0
set scan(out_buffer)          sg13g2_buf_2

# =============================================================================
# Timing
# =============================================================================

# Ports that the main mode bounds by set_max_delay alone: the asynchronous
# resets, and the scan ports, whose budgets hold in the shift modes
set timing(bounded_ports)      {pix_rst_n sns_rst_n scan_in* scan_out*}
set timing(wns_target)         -0.43
