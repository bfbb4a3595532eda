# -----------------------------------------------------------------------------
# abstract_raw.tcl : occupied shapes of a layout as an unbloated abstract
# -----------------------------------------------------------------------------
# The abstract writer leaves out the vias of signal wires, so their metal
# goes to a list of its own (layer and box in um, one a line).

source [file join [file dirname [info script]] common.tcl]

read_db [flow_env FLOW_ECO_FROM]

# The keep-out's blockages go, as for the hand-off abstract.
set box [keepout_box]
foreach obstruction [[block] getObstructions] {
    set shape [$obstruction getBBox]
    if {[overlaps $box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        odb::dbObstruction_destroy $obstruction
    }
}
write_abstract_lef -bloat_factor 0 [flow_env FLOW_ABSTRACT_RAW]
puts "abstract: [flow_env FLOW_ABSTRACT_RAW]"

set channel [open [flow_env FLOW_ABSTRACT_VIAS] w]
set shape_itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set count 0
foreach net [[block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shape_itr begin $wire
    while {[$shape_itr next $shape]} {
        if {![$shape isVia]} continue
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        foreach via_box [$via getBoxes] {
            set layer [$via_box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            puts $channel [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" [$layer getName] \
                [microns [expr {$x + [$via_box xMin]}]] [microns [expr {$y + [$via_box yMin]}]] \
                [microns [expr {$x + [$via_box xMax]}]] [microns [expr {$y + [$via_box yMax]}]]]
            incr count
        }
    }
}
close $channel
puts "abstract: $count via boxes of signal wires in [flow_env FLOW_ABSTRACT_VIAS]"
