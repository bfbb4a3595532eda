# -----------------------------------------------------------------------------
# spare.tcl : spare-cell groups of release 1.2
# -----------------------------------------------------------------------------

# =============================================================================
# Group
# =============================================================================

# Each group stands in two rows, one above the other, from the same x. A
# row holds its cells from west to east as listed: suffix and master. The
# suffix names the instance spare_gNN_SUFFIX. The ties of a row hold every
# input of its gates and the D pin of its flop low; tie0 and tie1 serve
# row 0, tie2 and tie3 row 1, in the order of the pins as listed.
set spare(prefix)          spare_g
set spare(row0) {
    tie0  sg13g2_tielo
    tie1  sg13g2_tielo
    nand0 sg13g2_nand2_1
    nor0  sg13g2_nor2_1
    inv0  sg13g2_inv_1
    dff0  sg13g2_sdfrbpq_1
    mux0  sg13g2_mux2_1
    a21oi sg13g2_a21oi_1
    o21ai sg13g2_o21ai_1
}
set spare(row1) {
    tie2  sg13g2_tielo
    tie3  sg13g2_tielo
    nand1 sg13g2_nand2_1
    nor1  sg13g2_nor2_1
    inv1  sg13g2_inv_1
    dff1  sg13g2_sdfrbpq_1
    mux1  sg13g2_mux2_1
    a22oi sg13g2_a22oi_1
    xor   sg13g2_xor2_1
    buf   sg13g2_buf_4
}
set spare(tie_master)      sg13g2_tielo
set spare(tie_pin)         L_LO
set spare(tie_fanout)      8
set spare(flop_master)     sg13g2_sdfrbpq_1

# Pins that a spare flop's tie holds low; SCE goes to the scan enable, and
# CLK, RESET_B, SCD and Q are connected by later stages.
set spare(flop_tied)       {D}

# =============================================================================
# Grid
# =============================================================================

# Reach: every functional standard cell within this Manhattan distance of
# a group's centre. The cover aims under it by the margin, which leaves
# room for the spread of a group's cells and for the moves of detailed
# placement.
set spare(reach)           200.0
set spare(margin)          10.0

# Rows in front of a macro's pin edge hold the capture flops and the
# densest read-data wiring: no group there.
set spare(pin_edge_rows)   4

# Samples of the cover: a point every so many microns along each row.
# Groups are sought at places this far apart along the rows.
set spare(sample_step)     10.0
set spare(candidate_step)  9.6

# =============================================================================
# Clocks
# =============================================================================

# dff0 of a group within the reach of a placed sns_clk register goes on
# sns_clk, every other spare flop on pix_clk, each on the free-running
# clock of its domain.
set spare(sns_clock)       sns_clk
set spare(pix_clock)       pix_clk
set spare(sns_flop)        dff0
