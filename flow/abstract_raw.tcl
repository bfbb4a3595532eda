# -----------------------------------------------------------------------------
# abstract_raw.tcl : occupied shapes of a layout as an unbloated abstract
# -----------------------------------------------------------------------------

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
