# -----------------------------------------------------------------------------
# cts.tcl : clock tree, port buffers and post-tree repair
# -----------------------------------------------------------------------------

# =============================================================================
# Tree
# =============================================================================

# Clusters of 8 at most, since the kit's fanout limit of 8 binds the tree
# too. The skew bound leaves room for routing under the target of 0.6 ns,
# and the slew aim at the slow corner keeps clock pins under 150 ps at the
# typical one.
set cts(cluster_size)       8
set cts(cluster_diameter)   60
set cts(max_skew)           0.30
set cts(max_slew)           0.25

# =============================================================================
# Trunk
# =============================================================================

# Taps stand in the spine at the mouth of each channel. The repeater that
# feeds the channel 1 tap keeps clear of the mesh macros by the offset, and
# the sns_clk taps stand the spacing south of those of pix_clk.
set cts(trunk_buffer)       sg13g2_buf_16
set cts(spine_offset)       30.0
set cts(tap_spacing)        20.0

# Leaf cells upsized once they are moved into line with their drivers
set cts(leaf_upsize)        {sg13g2_buf_1 sg13g2_buf_2 sg13g2_inv_1 sg13g2_inv_2}

# Free sites beside each cell on a trunk net, for the wide wire into its pin
set cts(trunk_padding)      2

# =============================================================================
# Ports
# =============================================================================

set cts(port_buffer)        sg13g2_buf_4
set cts(clock_port_buffer)  sg13g2_buf_16

# =============================================================================
# Wire values
# =============================================================================

# Cut resistances in ohms as the kit gives them and sign-off extracts them.
# The platform's wire values take 2 ohms for every cut, which hid slew
# misses on long nets with many cuts.
set cts(cut_ohms)           {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0}

# =============================================================================
# Repair
# =============================================================================

set cts(slow_library)       slow_1p08V_125C
set cts(fast_library)       fast_1p32V_m40C
set cts(fast_macro_library) fast_1p32V_m55C

# Hold margin over the sign-off uncertainty, and the extra margin at the
# SRAM inputs, whose fast views need more than the repair margin alone.
set cts(hold_margin)        0.05
set cts(sram_hold_margin)   0.05
set cts(setup_margin)       0.05
set cts(slew_margin)        30
set cts(cap_margin)         30

# =============================================================================
# Checks
# =============================================================================

# Longest piece of a trunk net off the trunk layers or off its rule, which
# only the way into a pin may take
set cts(pin_access_length)  10.0

# Targets over every sink, macro clock pins included, at each corner and mode
set cts(skew_target)        0.6
set cts(insertion_target)   3.0
