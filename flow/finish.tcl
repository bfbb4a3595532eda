# -----------------------------------------------------------------------------
# finish.tcl : fill cells and the filled database
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/route.tcl
read_timing
read_db $stage_dir/../9_routed.odb

# =============================================================================
# Fill
# =============================================================================

filler_placement $route(fill_cells)
global_connect
check_placement -verbose
check_supplies

set fill 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in $route(fill_cells)} {
        incr fill
    }
}
puts "finish: $fill fill cells"

# The router's own check, now with the fill in the rows
detailed_route -check_only -output_drc $stage_dir/drc.rpt
set channel [open $stage_dir/drc.rpt r]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "finish: $markers router violations with the fill"

# =============================================================================
# Final database
# =============================================================================

# Written before any extraction, which would drop the router's patches
source_hook finish
save_stage 10_filled
