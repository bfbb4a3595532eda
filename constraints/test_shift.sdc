# -----------------------------------------------------------------------------
# test_shift.sdc : test controls in shift modes
# -----------------------------------------------------------------------------

# The tester holds both controls high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
