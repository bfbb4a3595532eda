# -----------------------------------------------------------------------------
# floorplan.tcl : floorplan rules and margins
# -----------------------------------------------------------------------------

# =============================================================================
# Outline
# =============================================================================

set floorplan(utilization)     0.52
set floorplan(aspect)          1.6
set floorplan(site_width)      0.48
set floorplan(row_height)      3.78
set floorplan(margin_x)        10.08
set floorplan(margin_y)        11.34
set floorplan(site)            CoreSite

# =============================================================================
# Macros
# =============================================================================

set floorplan(bank_master)     RM_IHPSG13_1P_512x64_c2_bm_bist
set floorplan(mesh_master)     RM_IHPSG13_1P_512x32_c2_bm_bist
set floorplan(macro_height)    191.34
set floorplan(corridor)        100.32
set floorplan(macro_gap)       0.0
set floorplan(macro_halo)      3.78
set floorplan(back_to_back)    7.56

# Rows from north to south: instance patterns, west to east, and orientation.
# In R0 the pins lie on the south edge, and MX turns them to the north.
set floorplan(rows) {
    A R0 {*u_bank_l0_r0_w0* *u_bank_l0_r0_w1* *u_mesh?u_sram_even*}
    B MX {*u_bank_l0_r1_w0* *u_bank_l0_r1_w1* *u_mesh?u_sram_odd*}
    C R0 {*u_bank_l1_r0_w0* *u_bank_l1_r0_w1*}
    D MX {*u_bank_l1_r1_w0* *u_bank_l1_r1_w1*}
}

# =============================================================================
# Keep-out
# =============================================================================

# Side as a share of the core height, north-east corner
set floorplan(keepout_share)   0.2
set floorplan(keepout_layers)  {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# =============================================================================
# Pins
# =============================================================================

set floorplan(pin_layer_west)  Metal3
set floorplan(pin_layer_east)  Metal3
set floorplan(pin_layer_south) Metal2
set floorplan(pin_clearance)   20.0

# Ports by edge; counts are checked after placement.
set floorplan(pins_west)       {fs_tdata[*] fs_tvalid fs_tlast fs_tuser fs_tready sns_tdata[*] sns_tvalid sns_tlast sns_tready}
set floorplan(pins_east)       {px_data[*] px_de px_hsync px_vsync}
set floorplan(pins_south)      {pix_clk sns_clk pix_rst_n sns_rst_n scan_en test_mode scan_in[*] scan_out[*]}
set floorplan(pin_count)       {west 103 east 11 south 22}

# =============================================================================
# Routing
# =============================================================================

set floorplan(route_bottom)    Metal2
set floorplan(route_top)       TopMetal1

# =============================================================================
# Checks
# =============================================================================

set floorplan(max_placed_utilization) 0.70
set floorplan(aspect_tolerance)       0.01
