# -----------------------------------------------------------------------------
# grade.tcl : end-of-life grade figures
# -----------------------------------------------------------------------------

# On-chip variation, every mode
set grade(ocv)                  0.05

# Aging on top of OCV, aged modes only
set grade(aging_data)           1.06
set grade(aging_clock)          1.03

# Transition limits in ns
set grade(max_transition_data)  0.80
set grade(max_transition_clock) 0.45

# Clock trunk rule
set grade(trunk_rule)           CLOCK_TRUNK
set grade(trunk_layers)         {Metal5 TopMetal1}
set grade(trunk_factor)         2
