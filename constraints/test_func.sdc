# -----------------------------------------------------------------------------
# test_func.sdc : test controls in functional modes
# -----------------------------------------------------------------------------

# Scan enable and test mode are tied low in the application.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
