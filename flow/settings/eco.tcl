# -----------------------------------------------------------------------------
# eco.tcl : slew ECO on the filled layout
# -----------------------------------------------------------------------------

# =============================================================================
# Extraction
# =============================================================================

# The kit's OpenRCX rules. Cut resistances are those of flow/settings/cts.tcl.
set eco(rules)      ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# =============================================================================
# Repair
# =============================================================================

# The aim lies under the grade's 0.8 ns, because the new routes of the
# touched nets are known only in the next round's extraction.
set eco(aim)        0.72
set eco(buffer)     sg13g2_buf_16
