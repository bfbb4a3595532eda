# -----------------------------------------------------------------------------
# outline.tcl : core outline, fixed from the first synthesis
# -----------------------------------------------------------------------------
# Computed by 'make outline' from the synthesized area. Once frozen, the
# outline stays and make checks that the starting utilization of later
# netlists stays within the tolerance of the target.

set outline(frozen)            1
set outline(core_width)        2395.20
set outline(core_height)       1496.88
set outline(cell_area)         497995.00
set outline(tolerance)         2.0
