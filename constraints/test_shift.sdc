# -----------------------------------------------------------------------------
# test_shift.sdc : test controls in shift modes
# -----------------------------------------------------------------------------

# The tester holds both controls high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# With test_mode high the resets reach every reset pin directly, and a low
# reset would clear the chains, so the tester holds both resets high for
# the whole shift as well.
set_case_analysis 1 [get_ports {pix_rst_n sns_rst_n}]
