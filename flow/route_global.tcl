# -----------------------------------------------------------------------------
# route_global.tcl : global routes, antennas and timing on them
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
read_db $stage_dir/../7_cts.odb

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
set_dont_use $place(dont_use)
unset_dont_use sg13g2_dlygate*

# =============================================================================
# Global routes
# =============================================================================

# A net from one channel to the other crosses the back-to-back rows, where
# no buffer can stand, and the repair neither sizes nor cuts it once
# routed. Such nets came out of extraction at up to 1.02 ns where the
# global-route estimates gave them under 0.60 ns, so each gets a strong
# buffer at its driver ahead of the first global route, unless its driver
# is a strong buffer or inverter or a macro.
proc strengthen_drivers {names} {
    set done {}
    foreach name $names {
        set net [[block] findNet $name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} continue
        lassign [$driver getLocation] x y
        set buffer strong_[$driver getId]

        # A port buffer is dont_touch, so the strong buffer takes its
        # loads instead of its output.
        if {[$driver isDoNotTouch]} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                }
            }
            insert_buffer -load_pins [get_pins $loads] -buffer_cell $::route(strong_buffer) \
                -location [list [microns $x] [microns $y]] -buffer_name $buffer -net_name ${buffer}_net
        } else {
            insert_buffer -net [get_nets $name] -buffer_cell $::route(strong_buffer) \
                -location [list [microns $x] [microns $y]] -buffer_name $buffer -net_name ${buffer}_net
        }
        lappend done $name
    }
    return $done
}

set rows [back_to_back_rows]
set spine_x [dict get $rows east]
set south_y [lindex [dict get $rows south] 0]
set north_y [lindex [dict get $rows north] 1]
set crossing {}
foreach net [[block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} continue
    set below 0
    set above 0
    set strong 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            if {[$iterm isOutputSignal]} {
                set strong 1
            }
            continue
        }
        lassign [$inst getLocation] x y
        if {$x >= $spine_x} continue
        if {$y < $south_y} {
            set below 1
        } elseif {$y > $north_y} {
            set above 1
        }
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] - - size]} {
            set strong [expr {$size >= $route(strong_size)}]
        }
    }
    if {$below && $above && !$strong} {
        lappend crossing [$net getName]
    }
}
set strengthened [strengthen_drivers $crossing]
detailed_placement -max_displacement $place(max_displacement)
puts "route: [llength $strengthened] nets across the back-to-back rows got a strong driver"

# Trunk nets, which reach no register or macro clock pin, keep to the
# trunk layers; every other net takes the signal range.
set_routing_layers -signal $floorplan(route_bottom)-$floorplan(route_top) \
    -clock [lindex $grade(trunk_layers) 0]-[lindex $grade(trunk_layers) end]
set adjustments $route(adjustment)
if {[info exists route(release_adjustment)]} {
    lappend adjustments {*}$route(release_adjustment)
}
foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The global router finds no gcell with room for the TopMetal1 width of the
# trunk rule, and then leaves the trunk layers for Metal4. The trunk nets
# are therefore routed globally without the rule, and take it back for
# the detailed router.
set trunk_rule [[block] findNonDefaultRule $grade(trunk_rule)]
set trunk_nets {}
foreach net [[block] getNets] {
    if {[$net getNonDefaultRule] eq $trunk_rule} {
        lappend trunk_nets $net
        $net setNonDefaultRule NULL
    }
}
puts "route: [llength $trunk_nets] trunk nets on [join $grade(trunk_layers) { and }]"
file delete $stage_dir/congestion.rpt
global_route -congestion_iterations $route(iterations) \
    -congestion_report_file $stage_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
puts [format "timing: global routes: setup %.3f ns slow aged, hold %.3f ns fast aged, %.3f ns fast fresh, %.3f ns shift aged" \
    [worst_slack -max -scene slow] [worst_slack -min -scene fast] \
    [worst_slack -min -scene fresh_fast] [worst_slack -min -scene shift_fast]]

# =============================================================================
# Repair on global routes
# =============================================================================

# Each round repairs inside an incremental update, where buffers may still
# cut routed nets, and then routes again in full, because the incremental
# update leaves dozens of edges over capacity. Slew and load keep a margin,
# because sign-off extracts with more capacitance than these estimates.
for {set round 1} {$round <= $route(repair_rounds)} {incr round} {
    global_route -start_incremental
    repair_design -case_ports -slew_margin $route(slew_margin) -cap_margin $route(cap_margin)
    repair_timing -setup -setup_margin $route(setup_margin)
    repair_timing -hold -hold_margin $route(hold_margin)
    detailed_placement -max_displacement $place(max_displacement)
    global_route -end_incremental
    global_route -congestion_iterations $route(iterations) \
        -congestion_report_file $stage_dir/congestion.rpt -verbose
    estimate_parasitics -global_routing
    puts [format "timing: repair round %d: setup %.3f ns slow aged, hold %.3f ns fast aged, %.3f ns fast fresh, %.3f ns shift aged" \
        $round [worst_slack -max -scene slow] [worst_slack -min -scene fast] \
        [worst_slack -min -scene fresh_fast] [worst_slack -min -scene shift_fast]]
}

# Any net whose slew comes near its limit on these routes gets a strong
# buffer at its driver, and all nets are then routed again in full, so
# that the touched nets do not take the leftover tracks alone.
# The test controls are held off only for this report, so that the scan
# enable tree, whose slew the timer leaves out under case analysis, is
# judged too.
unset_case_analysis [get_ports $route(case_ports)]
set_max_transition $route(strong_slew) [current_design]
report_check_types -max_slew -violators > $stage_dir/slew.rpt
read_constraints $mode_sdc
set_propagated_clock [all_clocks]
set channel [open $stage_dir/slew.rpt r]
set lines [split [read $channel] \n]
close $channel
set weak {}
foreach line $lines {
    if {![string match *VIOLATED* $line]} continue
    lappend weak [[sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $line 0]]]] getName]
}
global_route -start_incremental
set strengthened [strengthen_drivers [lsort -unique $weak]]
detailed_placement -max_displacement $place(max_displacement)
global_route -end_incremental
global_route -congestion_iterations $route(iterations) \
    -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "route: [llength $strengthened] nets near the slew limit got a strong driver"

# =============================================================================
# Antennas
# =============================================================================

repair_antennas $route(antenna_cell) -ratio_margin $route(antenna_margin)
check_placement -verbose
global_connect
check_supplies
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "route: $antennas antenna violations left on global routes"

# Overflow, as the congestion report lists it. The router writes the
# report only for a route that ends over capacity, so a stale one from an
# earlier run is removed before the first route.
if {[file exists $stage_dir/congestion.rpt]} {
    set channel [open $stage_dir/congestion.rpt r]
    set overflow [regexp -all -line {^violation type:} [read $channel]]
    close $channel
} else {
    set overflow 0
}
puts "route: $overflow gcell edges over capacity"

# Trunk layers in the guides, and the rule back on the trunk
set stray {}
foreach net $trunk_nets {
    $net setNonDefaultRule $trunk_rule
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer ni $grade(trunk_layers)} {
            dict incr stray $layer
        }
    }
}
puts "route: trunk guides off the trunk layers, for pin access: [expr {[dict size $stray] ? $stray : "none"}]"

# =============================================================================
# Report
# =============================================================================

estimate_parasitics -global_routing
set cell_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
puts [format "timing: %d instances, %.0f um2 of standard cells" [llength [[block] getInsts]] $cell_area]
puts [format "timing: global routes, repaired: setup WNS %.3f ns TNS %.3f ns slow aged, hold %.3f ns fast aged, %.3f ns fast fresh, %.3f ns shift aged" \
    [worst_slack -max -scene slow] [total_negative_slack -max] [worst_slack -min -scene fast] \
    [worst_slack -min -scene fresh_fast] [worst_slack -min -scene shift_fast]]
report_checks -path_delay max -scene slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
set channel [open $stage_dir/limits.rpt r]
puts "route: [regexp -all -line {VIOLATED} [read $channel]] slew, load and fanout violations on global routes"
close $channel

source_hook route_global
save_stage 8_groute
