# -----------------------------------------------------------------------------
# check_clock.tcl : clock slew, skew and insertion delay
# -----------------------------------------------------------------------------
# openroad -exit scripts/check_clock.tcl, with FLOW_DEF, FLOW_SETTINGS,
# FLOW_GRADE, FLOW_TOP and FLOW_CORNER (slow, typical or fast) set, from the
# project root

source [file join [file dirname [info script]] clock_network.tcl]
if {![info exists env(FLOW_CORNER)] || $env(FLOW_CORNER) ni {slow typical fast}} {
    error "check: FLOW_CORNER must be slow, typical or fast"
}
set corner $env(FLOW_CORNER)

foreach file [liberty_files $corner] {
    read_liberty $file
}
read_layout
extract_wires clock_$corner

# =============================================================================
# Sinks and tree pins by clock
# =============================================================================

set ::clock_tree_built 1
read_sdc constraints/modes/func_aged.sdc
foreach clock [all_clocks] {
    set ports {}
    foreach source [get_property $clock sources] {
        lappend ports [get_full_name $source]
    }
    trace_clocks $ports
    set sinks([get_name $clock]) $sink_pins
    set tree([get_name $clock]) $tree_pins
    result network [expr {[llength $sink_pins] > 0}] \
        "[get_name $clock] from [join $ports {, }]: [dict size $clock_nets] nets, [llength $sink_pins] sinks"
}

# =============================================================================
# Each mode at this corner
# =============================================================================

# Skew is the spread of the late arrivals over every sink, all under the
# same derate, and insertion delay the latest of them. The spread from the
# earliest early arrival, which adds the derates' own margin, is printed
# beside it.
foreach mode {func_aged func_fresh shift_aged shift_fresh} {
    read_sdc constraints/modes/$mode.sdc
    set_propagated_clock [all_clocks]
    foreach clock_name [array names sinks] {
        set early 1e9
        set first 1e9
        set late -1e9
        foreach name $sinks($clock_name) {
            set pin [get_pins $name]
            set arrival [get_property $pin arrival_max_rise]
            set early [expr {min($early, [get_property $pin arrival_min_rise])}]
            if {$arrival < $first} {
                set first $arrival
                set first_pin $name
            }
            if {$arrival > $late} {
                set late $arrival
                set late_pin $name
            }
        }
        set skew [expr {$late - $first}]
        result skew [expr {$skew <= $cts(skew_target)}] \
            [format "%s %s %s: %.3f ns over %d sinks against %.2f ns, from %s to %s; %.3f ns from the earliest early arrival" \
                $mode $corner $clock_name $skew [llength $sinks($clock_name)] $cts(skew_target) \
                $first_pin $late_pin [expr {$late - $early}]]
        if {[info exists cts(early_spread_target)]} {
            result spread [expr {$late - $early <= $cts(early_spread_target)}] \
                [format "%s %s %s: %.3f ns from the earliest early arrival against %.2f ns" \
                    $mode $corner $clock_name [expr {$late - $early}] $cts(early_spread_target)]
        }
        result insertion [expr {$late <= $cts(insertion_target)}] \
            [format "%s %s %s: %.3f ns at %s against %.2f ns" $mode $corner $clock_name $late $late_pin $cts(insertion_target)]

        set worst 0.0
        set over {}
        foreach name $tree($clock_name) {
            set slew [get_property [get_pins $name] slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $name
            }
            if {$slew > $grade(max_transition_clock)} {
                lappend over [format "%s %.3f" $name $slew]
            }
        }
        result slew [expr {[llength $over] == 0}] \
            [format "%s %s %s: worst %.3f ns at %s over %d pins against %.2f ns; over: %d %s" $mode $corner $clock_name \
                $worst $worst_pin [llength $tree($clock_name)] $grade(max_transition_clock) [llength $over] [lrange $over 0 4]]
    }
}

finish
