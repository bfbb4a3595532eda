# -----------------------------------------------------------------------------
# trunk_wire.tcl : trunk wire off its layers or rule
# -----------------------------------------------------------------------------

# Stretches of trunk wire off the trunk layers or off the rule that are
# longer than a way into a pin, as the clock check counts them, each as its
# net and end points in DBU
proc stray_trunk_stretches {} {
    set unit [[block] getDbUnitsPerMicron]
    set stray {}
    foreach net [[block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] ne $::grade(trunk_rule)} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend stray [list $net 0 0 0 0]
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set layer ""
        set ruled 0
        set last ""
        while {1} {
            set opcode [$decoder next]
            switch -- $opcode {
                0 - 1 - 2 {
                    set layer [[$decoder getLayer] getName]
                    set ruled 0
                    set last [expr {$opcode == 1 ? [lrange [$decoder getPoint] 0 1] : ""}]
                }
                4 - 5 {
                    set point [lrange [$decoder getPoint] 0 1]
                    if {$last ne ""} {
                        set length [expr {(abs([lindex $point 0] - [lindex $last 0]) \
                            + abs([lindex $point 1] - [lindex $last 1])) / double($unit)}]
                        if {$length > $::cts(pin_access_length) \
                            && ($layer ni $::grade(trunk_layers) || !$ruled)} {
                            lappend stray [list $net {*}$last {*}$point]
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
    }
    return $stray
}

proc stray_trunk_nets {} {
    set nets {}
    foreach stretch [stray_trunk_stretches] {
        lappend nets [lindex $stretch 0]
    }
    return [lsort -unique $nets]
}
