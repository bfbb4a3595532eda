# -----------------------------------------------------------------------------
# outline_compact.tcl : release 2.0 outline, set by rows and sites
# -----------------------------------------------------------------------------

# The derivative's core is given as whole rows and sites. The rounding
# rule of the base block would take 349 rows at this utilization and a
# die over the area goal, so nothing here is derived from the netlist.
# The frozen check of flow/outline.tcl then holds the starting
# utilization of the synthesized cells and macros near the target.
set floorplan(utilization)     0.6808

set outline(frozen)            1
set outline(rows)              348
set outline(sites)             4385
set outline(core_width)        2104.80
set outline(core_height)       1315.44
set outline(cell_area)         504502.04
set outline(tolerance)         2.0
