# -----------------------------------------------------------------------------
# check_trunk.tcl : clock trunk layers, width and transition
# -----------------------------------------------------------------------------
# openroad -exit scripts/check_trunk.tcl, with FLOW_DEF, FLOW_SETTINGS,
# FLOW_GRADE and FLOW_TOP set, from the project root

source [file join [file dirname [info script]] clock_network.tcl]

foreach file [liberty_files slow] {
    read_liberty $file
}
read_layout
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Rule widths as the grade wrote them
set channel [open $env(FLOW_GRADE)/clock_trunk_rule.tcl r]
set text [read $channel]
close $channel
if {![regexp -- {-width \{([^\}]*)\}} $text -> widths]} {
    error "check: no widths in $env(FLOW_GRADE)/clock_trunk_rule.tcl"
}

# =============================================================================
# Trunk nets
# =============================================================================

set ::clock_tree_built 1
read_sdc constraints/modes/func_aged.sdc
set ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend ports [get_full_name $source]
    }
}
trace_clocks $ports
result network [expr {[dict size $trunk_nets] > 0 && [llength $sink_pins] > 0}] \
    "[join $ports {, }]: [dict size $clock_nets] clock nets, [dict size $trunk_nets] trunk nets, [llength $sink_pins] sinks"

# =============================================================================
# Rule
# =============================================================================

set rule_faults {}
foreach {layer_name width} $widths {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {abs($width - $grade(trunk_factor) * [$layer getWidth] / double($unit)) > 0.001} {
        lappend rule_faults "$layer_name $width um"
    }
}
set unruled {}
dict for {name net} $trunk_nets {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $grade(trunk_rule)} {
        lappend unruled $name
    }
}
result rule [expr {[llength $rule_faults] == 0 && [llength $unruled] == 0}] \
    "$grade(trunk_rule) at $grade(trunk_factor) times the width on $grade(trunk_layers); faults: $rule_faults; trunk nets without it: [llength $unruled] [lrange $unruled 0 4]"

# =============================================================================
# Layers and width of the routes
# =============================================================================

# Each stretch of wire between two points, with its layer and whether it
# carries the net's rule; the router writes a stretch without the rule as
# a taper at a pin.
proc stretches {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set found {}
    set layer ""
    set ruled 0
    set last ""
    while {1} {
        set opcode [$decoder next]
        switch -- $opcode {
            0 - 2 {
                set layer [[$decoder getLayer] getName]
                set ruled 0
                set last ""
            }
            1 {
                set layer [[$decoder getLayer] getName]
                set ruled 0
                set last [lrange [$decoder getPoint] 0 1]
            }
            4 - 5 {
                set point [lrange [$decoder getPoint] 0 1]
                if {$last ne ""} {
                    set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / double($::unit)}]
                    if {$length > 0} {
                        lappend found [list $layer $ruled $length $last]
                    }
                }
                set last $point
            }
            6 - 7 {
                set layer [[$decoder getLayer] getName]
            }
            11 {
                set ruled 1
            }
            12 {
                break
            }
        }
    }
    $decoder -delete
    return $found
}

set unrouted {}
set off_layer {}
set narrow {}
set totals {}
dict for {name net} $trunk_nets {
    set pieces [stretches $net]
    if {[llength $pieces] == 0} {
        lappend unrouted $name
        continue
    }
    foreach piece $pieces {
        lassign $piece layer ruled length point
        dict set totals $layer [expr {[dict exists $totals $layer] ? [dict get $totals $layer] + $length : $length}]
        set where [format "%s %s %.1f um at (%.1f %.1f)" $name $layer $length \
            [expr {[lindex $point 0] / double($unit)}] [expr {[lindex $point 1] / double($unit)}]]
        if {$layer ni $grade(trunk_layers)} {
            if {$length > $cts(pin_access_length)} {
                lappend off_layer $where
            }
        } elseif {!$ruled && $length > $cts(pin_access_length)} {
            lappend narrow $where
        }
    }
}
set summary {}
dict for {layer length} $totals {
    lappend summary [format "%s %.0f" $layer $length]
}
result routed [expr {[llength $unrouted] == 0}] "trunk nets without wire: [llength $unrouted] [lrange $unrouted 0 4]"
result layers [expr {[llength $off_layer] == 0}] \
    "trunk wire in um by layer: [join $summary {, }]; stretches off $grade(trunk_layers) over $cts(pin_access_length) um: [llength $off_layer] [lrange $off_layer 0 4]"
result width [expr {[llength $narrow] == 0}] \
    "stretches on $grade(trunk_layers) without the rule over $cts(pin_access_length) um: [llength $narrow] [lrange $narrow 0 4]"

# =============================================================================
# Transition
# =============================================================================

# Slow corner, end of life, on extracted wires
set_propagated_clock [all_clocks]
extract_wires trunk
set worst 0.0
set worst_pin ""
set over {}
dict for {name net} $trunk_nets {
    foreach iterm [$net getITerms] {
        set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set slew [get_property [get_pins $pin_name] slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $pin_name
        }
        if {$slew > $grade(max_transition_clock)} {
            lappend over [format "%s %.3f" $pin_name $slew]
        }
    }
}
result transition [expr {[llength $over] == 0}] \
    [format "worst %.3f ns at %s against %.2f ns; over: %d %s" $worst $worst_pin $grade(max_transition_clock) [llength $over] [lrange $over 0 4]]

finish
