# -----------------------------------------------------------------------------
# eco_metal_route.tcl : new branches of a metal-only change
# -----------------------------------------------------------------------------
# A scratch session on the DEF of scripts/eco_metal_def.py. Every wire of
# the layout is held as a special wire. A net that gains pins keeps its
# wire: its new pins go to a branch net of their own that ends on a tap,
# a pin drawn on the nearest piece of that wire, so the router draws the
# branch alone. scripts/eco_metal_splice.py puts the branches and the new
# nets into the change's DEF; this session's database is not kept.

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/route.tcl
source $flow_dir/settings/eco_metal.tcl

read_physical
read_def [flow_env FLOW_ECO_FROM]
set eco_to [flow_env FLOW_ECO_TO]

# =============================================================================
# Branch nets and taps
# =============================================================================

proc find_inst {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [[block] findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "eco_metal_route: no instance $name"
}

set routed {}
set channel [open [flow_env FLOW_ECO_NETS] r]
foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] name kind
    if {$kind eq "new"} {
        dict set routed $name new
    }
}
close $channel

set tap_boxes {}
set branch_of {}
set channel [open [flow_env FLOW_ECO_TAPS] r]
set index 0
foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] name layer_name x1 y1 x2 y2 pins
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        error "eco_metal_route: no net $name"
    }
    incr index
    set branch [odb::dbNet_create [block] eco_branch_$index]
    foreach pin $pins {
        set slash [string last / $pin]
        set iterm [[find_inst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
            error "eco_metal_route: $pin is not on $name"
        }
        $iterm disconnect
        $iterm connect $branch
    }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set bterm [odb::dbBTerm_create $branch eco_tap_$index]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
    dict set routed eco_branch_$index [list branch $name]
    dict set branch_of $name eco_branch_$index
    dict set tap_boxes $name [list $layer_name [expr {$x1 - [dbu $eco_metal(tap_clearance)]}] \
        [expr {$y1 - [dbu $eco_metal(tap_clearance)]}] [expr {$x2 + [dbu $eco_metal(tap_clearance)]}] \
        [expr {$y2 + [dbu $eco_metal(tap_clearance)]}]]
    puts "eco_metal_route: eco_branch_$index joins [llength $pins] pins to $name on $layer_name"
}
close $channel

# =============================================================================
# Held wires
# =============================================================================

# The wire of a gaining net is held on its branch net, so that the router
# takes it for the branch's own metal, but for the shapes on Metal1, which
# touch the net's pins and stay with the net. Shapes within the clearance
# of a tap are left out, because the tap stands on them; the splice keeps
# them.
proc near_tap {box layer tap} {
    lassign $tap tap_layer lx ly ux uy
    return [expr {$layer eq $tap_layer && [$box xMax] >= $lx && [$box xMin] <= $ux \
        && [$box yMax] >= $ly && [$box yMin] <= $uy}]
}

proc via_near_tap {via x y tap} {
    lassign $tap tap_layer lx ly ux uy
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne $tap_layer} continue
        if {[$box xMax] + $x >= $lx && [$box xMin] + $x <= $ux && [$box yMax] + $y >= $ly && [$box yMin] + $y <= $uy} {
            return 1
        }
    }
    return 0
}

proc via_on_metal1 {via} {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "Metal1"} {
            return 1
        }
    }
    return 0
}

set shape_itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set left_out 0
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net setSpecial
        continue
    }
    set tap [expr {[dict exists $tap_boxes [$net getName]] ? [dict get $tap_boxes [$net getName]] : ""}]
    set swire [odb::dbSWire_create $net ROUTED]
    set branch_swire ""
    if {[dict exists $branch_of [$net getName]]} {
        set branch_swire [odb::dbSWire_create [[block] findNet [dict get $branch_of [$net getName]]] ROUTED]
        set tap ""
    }
    $shape_itr begin $wire
    while {[$shape_itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            if {$tap ne "" && [via_near_tap $via $x $y $tap]} {
                incr left_out
                continue
            }
            set target $swire
            if {$branch_swire ne "" && ![via_on_metal1 $via]} {
                set target $branch_swire
            }
            odb::dbSBox_create $target $via $x $y NONE
        } else {
            set box [$shape getBox]
            if {$tap ne "" && [near_tap $box [[$shape getTechLayer] getName] $tap]} {
                incr left_out
                continue
            }
            set target $swire
            if {$branch_swire ne "" && [[$shape getTechLayer] getName] ne "Metal1"} {
                set target $branch_swire
            }
            odb::dbSBox_create $target [$shape getTechLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco_metal_route: $held nets held, $left_out shapes under taps left out"

# =============================================================================
# Routes
# =============================================================================

# Antenna violations of the branches are cured with metal bridges alone,
# because the change may add no diode.

set layers $eco_metal(route_bottom)-$eco_metal(route_top)
set_routing_layers -signal $layers -clock $layers
global_route -congestion_report_file $stage_dir/congestion_eco_metal.rpt

detailed_route -output_drc $stage_dir/drc_eco_metal.rpt \
    -bottom_routing_layer $eco_metal(route_bottom) \
    -top_routing_layer $eco_metal(route_top) \
    -or_seed $route(seed) \
    -droute_end_iter $route(end_iteration) \
    -droute_time_limit $route(time_limit) \
    -bridge_antennas \
    -verbose 1

set channel [open $stage_dir/drc_eco_metal.rpt r]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "eco_metal_route: $markers router markers with the held wires"

foreach name [dict keys $routed] {
    if {[[[block] findNet $name] getWire] eq "NULL"} {
        error "eco_metal_route: $name has no route"
    }
}

# Only the routed nets are taken from this DEF.
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $routed [$net getName]]} continue
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}
write_def $eco_to
set channel [open $eco_to.nets w]
dict for {name kind} $routed {
    puts $channel "$name\t[join $kind \t]"
}
close $channel
puts "eco_metal_route: [dict size $routed] nets routed, saved $eco_to"
