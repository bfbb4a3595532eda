# -----------------------------------------------------------------------------
# pins_frozen.tcl : signal pins at the places of an earlier release
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
load_stage 1_floorplan

# =============================================================================
# Pin table
# =============================================================================

set table [flow_env FLOW_PIN_PLACES]
set channel [open $table r]
set places {}
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string match "pin\t*" $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 8} {
        error "pins: unread line in $table: $line"
    }
    dict set places [lindex $fields 0] [lrange $fields 1 end]
}
close $channel
if {[dict size $places] == 0} {
    error "pins: $table holds no pin"
}

# =============================================================================
# Places
# =============================================================================

# The pin placer's choice of the floorplan stage is replaced, pin by pin,
# so that the pin order cannot follow the new netlist.
set tech [ord::get_db_tech]
set moved 0
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $places $name]} {
        error "pins: $name has no place in $table"
    }
    lassign [dict get $places $name] direction layer_name x1 y1 x2 y2 status
    if {$direction ne [$bterm getIoType]} {
        error "pins: $name is [$bterm getIoType] here and $direction in $table"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "pins: layer $layer_name of $name is unknown"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus $status
    dict unset places $name
    incr moved
}
if {[dict size $places]} {
    error "pins: [dict size $places] pins of $table are not in the design: [lrange [dict keys $places] 0 4]"
}
puts "pins: $moved signal pins placed from $table"

source_hook pins_frozen
save_stage 1a_pins
