# -----------------------------------------------------------------------------
# eco_route.tcl : routes of the touched nets of an ECO, every other wire held
# -----------------------------------------------------------------------------
# A scratch session on the placed DEF of flow/eco_sync.tcl. The wires of all
# nets but the touched ones become special wires, which the routers keep as
# they are; the free areas of the release 1.0 abstract are blocked, so the
# new wires stay inside its obstructions. Only the touched nets' routes are
# taken from the DEF that this session writes (scripts/def_splice.py); the
# session's database is not kept.

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/route.tcl
source $flow_dir/settings/eco_sync.tcl

read_physical
read_def [flow_env FLOW_ECO_FROM]
set eco_to [flow_env FLOW_ECO_TO]

# =============================================================================
# Touched nets
# =============================================================================

set touched {}
set channel [open [flow_env FLOW_ECO_NETS] r]
foreach name [split [read $channel] \n] {
    if {$name eq ""} continue
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        error "eco_route: no net $name"
    }
    dict set touched $name 1
}
close $channel
puts "eco_route: [dict size $touched] touched nets"

# Wires that cross a new cell on the pin layers are in its pins' way: their
# nets are routed again too.
set shape_itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set reach [dbu $eco_sync(free_reach)]
set cells {}
set channel [open [flow_env FLOW_ECO_CELLS] r]
foreach name [split [read $channel] \n] {
    if {$name eq ""} continue
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco_route: no cell $name"
    }
    set box [$inst getBBox]
    lappend cells [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
close $channel
set freed 0
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set in_way 0
    $shape_itr begin $wire
    while {!$in_way && [$shape_itr next $shape]} {
        if {[$shape isVia]} {
            set layer [[$shape getTechVia] getBottomLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getName] ni $eco_sync(free_layers)} continue
        set box [$shape getBox]
        foreach cell $cells {
            lassign $cell lx ly ux uy
            if {[$box xMax] > $lx && [$box xMin] < $ux && [$box yMax] > $ly && [$box yMin] < $uy} {
                set in_way 1
                break
            }
        }
    }
    if {$in_way} {
        if {[$net getNonDefaultRule] ne "NULL"} {
            error "eco_route: [$net getName], a net of rule [[$net getNonDefaultRule] getName], is in the way of a new cell"
        }
        odb::dbWire_destroy $wire
        dict set touched [$net getName] 1
        incr freed
        puts "eco_route: [$net getName] crosses a new cell and is routed again"
    }
}
puts "eco_route: $freed nets in the way of new cells, [dict size $touched] nets to route"

# =============================================================================
# Held wires
# =============================================================================

set held 0
set boxes 0
set unrouted 0
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        # A net with a driver and a load but no wire would be routed here
        # and lost by the splice: the layout must have none.
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
            puts "eco_route: net [$net getName] has pins and no wire"
        }
        $net setSpecial
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shape_itr begin $wire
    while {[$shape_itr next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco_route: $held nets held with $boxes shapes"

if {$unrouted > 0} {
    error "eco_route: $unrouted nets with pins have no wire"
}

# =============================================================================
# Blockages over the free areas of the release 1.0 abstract
# =============================================================================

set blockages {}
set channel [open [flow_env FLOW_ECO_GAPS] r]
foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] name x1 y1 x2 y2
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
        error "eco_route: no layer $name in '$line'"
    }
    lappend blockages [odb::dbObstruction_create [block] $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
}
close $channel
puts "eco_route: [llength $blockages] free areas of the release 1.0 abstract blocked"

# =============================================================================
# Routes
# =============================================================================

set layers $floorplan(route_bottom)-$eco_sync(route_top)
set_routing_layers -signal $layers -clock $layers
global_route -congestion_report_file $stage_dir/congestion_eco_route.rpt

detailed_route -output_drc $stage_dir/drc_eco_route.rpt \
    -bottom_routing_layer $floorplan(route_bottom) \
    -top_routing_layer $eco_sync(route_top) \
    -or_seed $route(seed) \
    -droute_end_iter $route(end_iteration) \
    -droute_time_limit $route(time_limit) \
    -verbose 1

# The router's count takes in the touches of held wires and the new ones
# with the blockages, which are not in the layout: the check of the whole
# layout comes after the splice (flow/eco_finish.tcl).
set channel [open $stage_dir/drc_eco_route.rpt r]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "eco_route: $markers router markers with the held wires and blockages"

set routed 0
foreach name [dict keys $touched] {
    if {[[[block] findNet $name] getWire] eq "NULL"} {
        error "eco_route: touched net $name has no route"
    }
    incr routed
}

# The held wires and the blockages go before the DEF is written: the splice
# takes only the touched nets from it.
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $touched [$net getName]]} continue
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}
write_def $eco_to
set channel [open $eco_to.nets w]
foreach name [dict keys $touched] {
    puts $channel $name
}
close $channel
puts "eco_route: $routed nets routed, saved $eco_to and $eco_to.nets"
