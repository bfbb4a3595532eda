# -----------------------------------------------------------------------------
# route_trunk.tcl : stray trunk nets routed again, first
# -----------------------------------------------------------------------------

# Each round takes up the wire of the trunk nets that left their layers or
# rule, and routes them ahead of every other net. From the second round on
# the trunk nets with wire near a stray stretch are taken up with them, so
# that a net that found no room has no neighbour left in its way. The call
# runs without timing, because only then do these nets keep to the layers
# of their guides; nets of the clock networks still count as clocks.
set margin [expr {round($::route(trunk_margin) * [[ord::get_db_block] getDbUnitsPerMicron])}]
for {set round 1} {$round <= $::route(trunk_rounds)} {incr round} {
    set stretches [stray_trunk_stretches]
    if {[llength $stretches] == 0} break
    set nets {}
    set boxes {}
    foreach stretch $stretches {
        lassign $stretch net x1 y1 x2 y2
        lappend nets $net
        lappend boxes [list [expr {min($x1, $x2) - $margin}] [expr {min($y1, $y2) - $margin}] \
            [expr {max($x1, $x2) + $margin}] [expr {max($y1, $y2) + $margin}]]
    }
    if {$round > 1} {
        foreach net [[ord::get_db_block] getNets] {
            set rule [$net getNonDefaultRule]
            if {$rule eq "NULL" || [$rule getName] ne $::grade(trunk_rule) || [$net getWire] eq "NULL"} continue
            set shapes [odb::dbWireShapeItr]
            set shape [odb::dbShape]
            $shapes begin [$net getWire]
            set near 0
            while {!$near && [$shapes next $shape]} {
                foreach box $boxes {
                    lassign $box lx ly ux uy
                    if {[$shape xMin] < $ux && $lx < [$shape xMax] && [$shape yMin] < $uy && $ly < [$shape yMax]} {
                        set near 1
                        break
                    }
                }
            }
            if {$near} {
                lappend nets $net
            }
        }
    }
    set names {}
    foreach net [lsort -unique $nets] {
        lappend names [$net getName]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "route: round $round routes [llength $names] trunk nets again: [lrange $names 0 4]"

    # Every other trunk net is named too, after these, so that it gives way
    # last: the router otherwise pushed routed trunk wire aside to make room
    # for the nets of the round, and each round left new strays.
    set first $names
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq $::grade(trunk_rule) && [$net getName] ni $names} {
            lappend first [$net getName]
        }
    }
    detailed_route -output_drc $::stage_dir/drc_trunk.rpt \
        -bottom_routing_layer $::floorplan(route_bottom) \
        -top_routing_layer $::floorplan(route_top) \
        -or_seed [expr {$::route(seed) + $round}] \
        -droute_end_iter $::route(end_iteration) \
        -droute_time_limit $::route(time_limit) \
        -verbose 0 \
        -no_timing \
        -first_nets $first
}
