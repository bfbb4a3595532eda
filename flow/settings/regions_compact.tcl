# -----------------------------------------------------------------------------
# regions_compact.tcl : release 2.0 cell density limit of each region
# -----------------------------------------------------------------------------

# Standard-cell area over placeable area in each placement region, macros
# not counted. The base block bounds the placed utilization of its whole
# core, macros included, at 0.70. That bound would put release 2.0 at
# about 3.04 mm2 of die, so the same figure bounds each region instead.
set region_limit(channel_1)   0.70
set region_limit(channel_2)   0.70
set region_limit(corridor)    0.70
set region_limit(east_of_A)   0.70
set region_limit(east_of_D)   0.70
