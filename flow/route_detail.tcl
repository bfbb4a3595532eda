# -----------------------------------------------------------------------------
# route_detail.tcl : detailed routes on the global guides
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/grade.tcl

# =============================================================================
# Views at the slow and fast corners
# =============================================================================

define_corners slow fast
set libraries(slow) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cts(slow_library).lib]
set libraries(fast) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cts(fast_library).lib]
foreach master $sram_masters {
    lappend libraries(slow) $kit/sg13g2_sram/lib/${master}_$cts(slow_library).lib
    lappend libraries(fast) $kit/sg13g2_sram/lib/${master}_$cts(fast_macro_library).lib
}
foreach corner {slow fast} {
    foreach library $libraries($corner) {
        read_liberty -corner $corner $library
    }
}
read_db $stage_dir/../8_groute.odb

set ::clock_tree_built 1
set_mode func_aged
read_constraints $mode_sdc
set_propagated_clock [all_clocks]
foreach {mode scene} {func_fresh fresh_fast shift_aged shift_fast} {
    set_mode $mode
    read_constraints constraints/modes/$mode.sdc
    set_propagated_clock [all_clocks]
    define_scene $scene -mode $mode -liberty $libraries(fast)
}
set_mode func_aged
set_wire_values
foreach {layer ohms} $cts(cut_ohms) {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}

# =============================================================================
# Guides
# =============================================================================

set guided 0
foreach net [[block] getNets] {
    if {[llength [$net getGuides]] > 0} {
        incr guided
    }
}
puts "route: $guided nets with global guides"
if {$guided == 0} {
    error "route: 8_groute holds no global routes"
}

# =============================================================================
# Detailed routes
# =============================================================================

set_routing_layers -signal $floorplan(route_bottom)-$floorplan(route_top) \
    -clock [lindex $grade(trunk_layers) 0]-[lindex $grade(trunk_layers) end]
source_hook route_detail_pre
detailed_route -output_drc $stage_dir/drc.rpt \
    -bottom_routing_layer $floorplan(route_bottom) \
    -top_routing_layer $floorplan(route_top) \
    -or_seed $route(seed) \
    -droute_end_iter $route(end_iteration) \
    -droute_time_limit $route(time_limit) \
    -verbose 1

# =============================================================================
# Trunk wire
# =============================================================================

# The router leaves the trunk layers or drops the rule where room is short,
# and the hook routes such nets again.
source $flow_dir/trunk_wire.tcl
puts "route: [llength [stray_trunk_nets]] trunk nets off the trunk layers or the rule"
source_hook route_trunk
puts "route: [llength [stray_trunk_nets]] trunk nets off the trunk layers or the rule after repair"

detailed_route -check_only -output_drc $stage_dir/drc_check.rpt
set channel [open $stage_dir/drc_check.rpt r]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "route: $markers router violations"
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "route: $antennas antenna violations"

# A route that does not close stops the flow here, ahead of fill and GDS.
if {$markers > 0} {
    error "route: the detailed route leaves $markers violations, see $stage_dir/drc_check.rpt"
}

source_hook route_detail
save_stage 9_routed
