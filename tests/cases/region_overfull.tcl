# -----------------------------------------------------------------------------
# region_overfull.tcl : placed DEF with channel 1 filled over its limit
# -----------------------------------------------------------------------------

foreach name {FLOW_DEF FAULT_DEF FLOW_SETTINGS FLOW_REGIONS PDK_ROOT FLOW_HOME} {
    if {![info exists env($name)] || $env($name) eq ""} {
        error "fault: $name is not set"
    }
}
source $env(FLOW_SETTINGS)/floorplan.tcl

# A release with a floorplan of its own overrides the settings, as in the flow
if {[info exists env(FLOW_RELEASE_SETTINGS)] && $env(FLOW_RELEASE_SETTINGS) ne ""} {
    if {![file readable $env(FLOW_RELEASE_SETTINGS)]} {
        error "fault: cannot read $env(FLOW_RELEASE_SETTINGS)"
    }
    source $env(FLOW_RELEASE_SETTINGS)
}

# Limit of channel 1
source $env(FLOW_REGIONS)
if {[info exists region_limit(channel_1)]} {
    set limit $region_limit(channel_1)
} elseif {[info exists region_limit(default)]} {
    set limit $region_limit(default)
} else {
    error "fault: $env(FLOW_REGIONS) has no limit for channel_1"
}

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach master [list $floorplan(bank_master) $floorplan(mesh_master)] {
    if {[file exists $platform/$master.lef]} {
        read_lef $platform/$master.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$master.lef
    }
}
read_def $env(FLOW_DEF)

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# =============================================================================
# Channel 1
# =============================================================================

# The band below the northernmost macro row, from the west end of the two
# rows to the east core edge
set rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box yMax]]
}
set south_edges [lsort -integer -decreasing [dict keys $rows]]
set channel_box ""
for {set index 0} {$index < [llength $south_edges] - 1} {incr index} {
    set upper [lindex $south_edges $index]
    set lower [lindex $south_edges [expr {$index + 1}]]
    set west [$core xMax]
    set top $lower
    foreach y [list $upper $lower] {
        foreach macro [dict get $rows $y] {
            set west [expr {min($west, [lindex $macro 0])}]
            if {$y == $lower} {
                set top [expr {max($top, [lindex $macro 1])}]
            }
        }
    }
    if {$upper - $top > round($floorplan(back_to_back) * $unit)} {
        set channel_box [list $west $top [$core xMax] $upper]
        break
    }
}
if {$channel_box eq ""} {
    error "fault: no channel between the macro rows"
}
lassign $channel_box channel_x1 channel_y1 channel_x2 channel_y2

set side [expr {round($floorplan(keepout_share) * [$core dy])}]
set keepout_x1 [expr {[$core xMax] - $side}]
set keepout_y1 [expr {[$core yMax] - $side}]

proc inside {x y} {
    if {$x >= $::keepout_x1 && $y >= $::keepout_y1} {
        return 0
    }
    return [expr {$x >= $::channel_x1 && $x < $::channel_x2 && $y >= $::channel_y1 && $y < $::channel_y2}]
}

# Rows of the channel, clear of the keep-out
set slots {}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $channel_y1 || [$box yMax] > $channel_y2} continue
    set x1 [expr {max([$box xMin], $channel_x1)}]
    set x2 [expr {min([$box xMax], $channel_x2)}]
    if {[$box yMax] > $keepout_y1} {
        set x2 [expr {min($x2, $keepout_x1)}]
    }
    if {$x2 <= $x1} continue
    lappend slots [list $x1 [$box yMin] $x2 [$row getOrient]]
    set row_area [expr {$row_area + double($x2 - $x1) * [$box dy]}]
}
if {[llength $slots] == 0} {
    error "fault: channel 1 holds no row"
}

# =============================================================================
# Cells moved in
# =============================================================================

# Aim ten points over the limit as measured on the channel's own rows, a
# margin that the halo and blockage rules of the check cannot take back.
set target [expr {($limit + 0.10) * $row_area}]
set area 0.0
set movable {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[inside [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]} {
        set area [expr {$area + double([$box getDX]) * [$box getDY]}]
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        lappend movable $inst
    }
}
set before [expr {$area / $row_area}]
if {$before > $limit} {
    error "fault: channel 1 is over its limit before any cell is moved"
}

# Cells go along the channel rows from the west, over those already there
set moved 0
set slot 0
lassign [lindex $slots 0] cursor row_y row_end orient
foreach inst $movable {
    if {$area >= $target} break
    set width [[$inst getMaster] getWidth]
    while {$cursor + $width > $row_end} {
        set slot [expr {($slot + 1) % [llength $slots]}]
        lassign [lindex $slots $slot] cursor row_y row_end orient
    }
    $inst setOrient $orient
    $inst setLocation $cursor $row_y
    set cursor [expr {$cursor + $width}]
    set box [$inst getBBox]
    set area [expr {$area + double([$box getDX]) * [$box getDY]}]
    incr moved
}
if {$area < $target} {
    error "fault: too few cells outside channel 1 to fill it to [format %.0f [expr {100 * ($limit + 0.10)}]] %"
}
puts [format "fault: %d cells moved into channel 1, %.1f %% to %.1f %% of its rows, limit %.0f %%" \
    $moved [expr {100 * $before}] [expr {100 * $area / $row_area}] [expr {100 * $limit}]]
write_def $env(FAULT_DEF)
