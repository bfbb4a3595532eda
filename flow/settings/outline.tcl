# -----------------------------------------------------------------------------
# outline.tcl : core outline, fixed from the first synthesis
# -----------------------------------------------------------------------------
# Computed by 'make outline' from the synthesized area. Once frozen, the
# outline stays and make checks that the starting utilization of later
# netlists stays within the tolerance of the target.

set outline(frozen)            1
set outline(core_width)        2443.20
set outline(core_height)       1527.12
set outline(cell_area)         576531.00
set outline(tolerance)         2.0
