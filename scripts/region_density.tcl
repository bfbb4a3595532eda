# -----------------------------------------------------------------------------
# region_density.tcl : starting utilization and placement-region density
# -----------------------------------------------------------------------------

foreach name {FLOW_DEF FLOW_SETTINGS FLOW_REGIONS FLOW_COUNTS PDK_ROOT FLOW_HOME} {
    if {![info exists env($name)] || $env($name) eq ""} {
        error "check: $name is not set"
    }
}
foreach file [list $env(FLOW_DEF) $env(FLOW_REGIONS) $env(FLOW_COUNTS) $env(FLOW_SETTINGS)/floorplan.tcl] {
    if {![file readable $file]} {
        error "check: cannot read $file"
    }
}
source $env(FLOW_SETTINGS)/floorplan.tcl

# A release with a floorplan of its own overrides the settings, as in the flow
if {[info exists env(FLOW_RELEASE_SETTINGS)] && $env(FLOW_RELEASE_SETTINGS) ne ""} {
    if {![file readable $env(FLOW_RELEASE_SETTINGS)]} {
        error "check: cannot read $env(FLOW_RELEASE_SETTINGS)"
    }
    source $env(FLOW_RELEASE_SETTINGS)
}

# Limits
source $env(FLOW_REGIONS)
if {![array exists region_limit] || [array size region_limit] == 0} {
    error "check: $env(FLOW_REGIONS) sets no region_limit"
}
foreach {name value} [array get region_limit] {
    if {![string is double -strict $value] || $value <= 0 || $value > 1} {
        error "check: region_limit($name) is '$value', not a share between 0 and 1"
    }
}

# Synthesis counts
set channel [open $env(FLOW_COUNTS) r]
while {[gets $channel line] >= 0} {
    if {[llength $line] == 2} {
        set counts([lindex $line 0]) [lindex $line 1]
    }
}
close $channel
foreach key {area_cells_um2 area_macros_um2} {
    if {![info exists counts($key)] || ![string is double -strict $counts($key)]} {
        error "check: $key is missing from $env(FLOW_COUNTS)"
    }
}

# =============================================================================
# Layout
# =============================================================================

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters [list $floorplan(bank_master) $floorplan(mesh_master)]
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
    if {[file exists $platform/$master.lef]} {
        read_lef $platform/$master.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$master.lef
    }
    read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_def $env(FLOW_DEF)

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok detail} {
    puts [format "check %-12s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc um {dbu} {
    return [format %.2f [expr {double($dbu) / $::unit}]]
}

proc um2 {area} {
    return [expr {double($area) / $::unit / $::unit}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_x1 [$core xMin]
set core_y1 [$core yMin]
set core_x2 [$core xMax]
set core_y2 [$core yMax]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0} {
    error "check: $env(FLOW_DEF) has no core area"
}

# =============================================================================
# Macro rows
# =============================================================================

# Macros grouped by their south edge, named A, B, ... from north to south
set macro_area 0.0
set by_y {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend by_y [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
}
if {[dict size $by_y] == 0} {
    error "check: $env(FLOW_DEF) holds no macro"
}

set rows {}
set index 0
foreach y [lsort -integer -decreasing [dict keys $by_y]] {
    set west $core_x2
    set east $core_x1
    set north $y
    foreach box [dict get $by_y $y] {
        lassign $box x1 y1 x2 y2
        set west [expr {min($west, $x1)}]
        set east [expr {max($east, $x2)}]
        set north [expr {max($north, $y2)}]
    }
    set letter [format %c [expr {65 + $index}]]
    lappend rows [dict create name $letter west $west east $east south $y north $north]
    incr index
}

# =============================================================================
# Regions
# =============================================================================

# Each region is a list of boxes in DBU; the keep-out and the back-to-back
# gap between the macros belong to none.
set regions {}
set region_order {}

# The corridor reaches east to the macros of each row, so the strips west
# of a row that starts east of the others belong to it.
proc add_box {name box} {
    if {[string match west_of_* $name]} {
        set name corridor
    }
    lassign $box x1 y1 x2 y2
    if {$x2 <= $x1 || $y2 <= $y1} {
        return
    }
    if {![dict exists $::regions $name]} {
        lappend ::region_order $name
    }
    dict lappend ::regions $name $box
}

# Corridor
set corridor_east $core_x2
foreach row $rows {
    set corridor_east [expr {min($corridor_east, [dict get $row west])}]
}
add_box corridor [list $core_x1 $core_y1 $corridor_east $core_y2]

# Channels and back-to-back pairs. Where the rows of a pair stop short of
# the corridor or the east edge, the gap band beyond them is open logic
# area, so it is split at its middle between the regions west or east of
# the two rows.
set gap_limit [expr {round($floorplan(back_to_back) * $unit)}]
set channel_number 0
set channels {}
set extra {}
set gaps {}
for {set index 0} {$index < [llength $rows] - 1} {incr index} {
    set upper [lindex $rows $index]
    set lower [lindex $rows [expr {$index + 1}]]
    set gap_y1 [dict get $lower north]
    set gap_y2 [dict get $upper south]
    if {$gap_y2 - $gap_y1 > $gap_limit} {
        incr channel_number
        set west [expr {min([dict get $upper west], [dict get $lower west])}]
        dict set channels [dict get $upper name] [list channel_$channel_number [list $west $gap_y1 $core_x2 $gap_y2]]
    } else {
        set start [expr {min([dict get $upper west], [dict get $lower west])}]
        set end [expr {max([dict get $upper east], [dict get $lower east])}]
        set middle [expr {($gap_y1 + $gap_y2) / 2}]
        dict lappend extra west_of_[dict get $upper name] [list $corridor_east $middle $start $gap_y2]
        dict lappend extra west_of_[dict get $lower name] [list $corridor_east $gap_y1 $start $middle]
        dict lappend extra east_of_[dict get $upper name] [list $end $middle $core_x2 $gap_y2]
        dict lappend extra east_of_[dict get $lower name] [list $end $gap_y1 $core_x2 $middle]
        lappend gaps [list $start $gap_y1 $end $gap_y2]
    }
}

# West and east of each row, then the channel south of it
foreach row $rows {
    set name [dict get $row name]
    set south [dict get $row south]
    set north [dict get $row north]
    add_box west_of_$name [list $corridor_east $south [dict get $row west] $north]
    add_box east_of_$name [list [dict get $row east] $south $core_x2 $north]
    foreach side {west_of east_of} {
        if {[dict exists $extra ${side}_$name]} {
            foreach box [dict get $extra ${side}_$name] {
                add_box ${side}_$name $box
            }
        }
    }
    if {[dict exists $channels $name]} {
        add_box {*}[dict get $channels $name]
    }
}

# Keep-out as flow/common.tcl draws it
set side [expr {round($floorplan(keepout_share) * [$core dy])}]
set keepout [list [expr {$core_x2 - $side}] [expr {$core_y2 - $side}] [$die xMax] [$die yMax]]

foreach name $region_order {
    set text {}
    foreach box [dict get $regions $name] {
        lassign $box x1 y1 x2 y2
        lappend text "([um $x1] [um $y1]) ([um $x2] [um $y2])"
    }
    puts "info region $name [join $text {, }]"
}
puts "info region keep-out ([um [lindex $keepout 0]] [um [lindex $keepout 1]]) ([um [lindex $keepout 2]] [um [lindex $keepout 3]])"

# =============================================================================
# Placeable area
# =============================================================================

# A row loses the whole width of any blockage, macro halo or keep-out that
# reaches into it, because no cell can stand there. A row counts whole in
# the region that holds its centre line, as its cells do.
set halo [expr {round($floorplan(macro_halo) * $unit)}]
set obstacles [list $keepout]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

foreach name $region_order {
    set placeable($name) 0.0
    set cell_area($name) 0.0
    set cell_count($name) 0
}
foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] row_x1 row_y1 row_x2 row_y2
    set blocked {}
    foreach box $obstacles {
        lassign $box x1 y1 x2 y2
        if {$y1 < $row_y2 && $row_y1 < $y2 && $x1 < $row_x2 && $row_x1 < $x2} {
            lappend blocked [list [expr {max($x1, $row_x1)}] [expr {min($x2, $row_x2)}]]
        }
    }
    set blocked [lsort -integer -index 0 $blocked]

    foreach name $region_order {
        foreach box [dict get $regions $name] {
            lassign $box x1 y1 x2 y2
            set middle [expr {($row_y1 + $row_y2) / 2.0}]
            set left [expr {max($row_x1, $x1)}]
            set right [expr {min($row_x2, $x2)}]
            if {$middle < $y1 || $middle >= $y2 || $right <= $left} continue

            # Free length: the clipped row less the union of blocked spans
            set free 0
            set cursor $left
            foreach span $blocked {
                lassign $span from to
                set from [expr {max($from, $cursor)}]
                set to [expr {min($to, $right)}]
                if {$to <= $from} continue
                incr free [expr {$from - $cursor}]
                set cursor $to
            }
            if {$cursor < $right} {
                incr free [expr {$right - $cursor}]
            }
            set placeable($name) [expr {$placeable($name) + double($free) * ($row_y2 - $row_y1)}]
        }
    }
}

# =============================================================================
# Standard cells by region
# =============================================================================

set placed_area 0.0
set spare_area 0.0
set unplaced {}
set strays {}
set stray_kinds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    set placed_area [expr {$placed_area + $area}]
    if {[string match spare_g* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    }
    if {[$master isBlock]} continue
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
        continue
    }

    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lassign $keepout x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        dict incr stray_kinds keep-out
        lappend strays "[$inst getName] in the keep-out"
        continue
    }
    set home ""
    foreach name $region_order {
        foreach region_box [dict get $regions $name] {
            lassign $region_box x1 y1 x2 y2
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                set home $name
                break
            }
        }
        if {$home ne ""} break
    }
    if {$home eq ""} {
        set where elsewhere
        foreach {kind boxes} [list macro $macro_boxes gap $gaps] {
            foreach other $boxes {
                lassign $other x1 y1 x2 y2
                if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                    set where $kind
                }
            }
        }
        dict incr stray_kinds $where
        lappend strays "[$inst getName] at ([um $x] [um $y])"
        continue
    }
    set cell_area($home) [expr {$cell_area($home) + $area}]
    incr cell_count($home)
}

# =============================================================================
# Starting utilization
# =============================================================================

# The core must be whole rows of whole sites
set site [[lindex [$block getRows] 0] getSite]
set whole [expr {[$core dy] % [$site getHeight] == 0 && [$core dx] % [$site getWidth] == 0}]
set row_count [expr {[$core dy] / [$site getHeight]}]
set site_count [expr {[$core dx] / [$site getWidth]}]

# The counts must belong to the netlist of this layout
set macro_match [expr {abs([um2 $macro_area] - $counts(area_macros_um2)) < 1.0}]

set start_area [expr {$counts(area_macros_um2) + $counts(area_cells_um2) + [um2 $spare_area]}]
set start [expr {100.0 * $start_area / [um2 $core_area]}]
result start [expr {$whole && $macro_match}] [format \
    "%.2f %% = (%.0f macros + %.0f cells + %.0f spare cells) / %.0f um2 core of %d rows x %d sites (%s x %s um); macros in the layout %.0f um2" \
    $start $counts(area_macros_um2) $counts(area_cells_um2) [um2 $spare_area] [um2 $core_area] \
    $row_count $site_count [um [$core dx]] [um [$core dy]] [um2 $macro_area]]

# =============================================================================
# Region density
# =============================================================================

foreach name $region_order {
    if {[info exists region_limit($name)]} {
        set limit $region_limit($name)
    } elseif {[info exists region_limit(default)]} {
        set limit $region_limit(default)
    } else {
        set limit ""
    }
    if {$placeable($name) > 0} {
        set density [expr {$cell_area($name) / $placeable($name)}]
    } elseif {$cell_area($name) > 0} {
        set density inf
    } else {
        set density 0.0
    }
    if {$density eq "inf"} {
        set shown "cells in no placeable area"
    } else {
        set shown [format "%.1f %%" [expr {100 * $density}]]
    }
    if {$limit eq ""} {
        set ok 0
        set verdict "no limit"
    } elseif {$density ne "inf" && $density <= $limit} {
        set ok 1
        set verdict [format "limit %.0f %%" [expr {100 * $limit}]]
    } else {
        set ok 0
        set verdict [format "over its limit of %.0f %%" [expr {100 * $limit}]]
    }
    result $name $ok [format "%s, %.0f of %.0f um2 placeable, %d cells; %s" \
        $shown [um2 $cell_area($name)] [um2 $placeable($name)] $cell_count($name) $verdict]
}

# A limit that names no region is a misspelt one
set unknown {}
foreach name [array names region_limit] {
    if {$name ne "default" && $name ni $region_order} {
        lappend unknown $name
    }
}
result limits [expr {[llength $unknown] == 0}] "limits that name no region: [llength $unknown] $unknown"
set places {keep-out {in the keep-out} macro {on a macro} gap {in the back-to-back gap} elsewhere elsewhere}
set kinds {}
dict for {kind count} $stray_kinds {
    lappend kinds "$count [dict get $places $kind]"
}
result unassigned [expr {[llength $strays] == 0}] \
    "standard cells centred in no region: [llength $strays] [join $kinds {, }]; [lrange $strays 0 4]"
result unplaced [expr {[llength $unplaced] == 0}] "standard cells not placed: [llength $unplaced] [lrange $unplaced 0 4]"

puts [format "info placed utilization %.2f %% of the core, macros included (not judged)" \
    [expr {100.0 * $placed_area / $core_area}]]

if {$failures} {
    error "check: $failures checks failed"
}
puts "check: all passed"
