# -----------------------------------------------------------------------------
# floorplan_compact.tcl : compact outline, macro rows, keep-out and pins
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [flow_env FLOW_OUTLINE]

read_physical
read_timing
read_verilog [flow_env FLOW_NETLIST]
link_design $top
read_constraints $mode_sdc
set_wire_values

# =============================================================================
# Outline
# =============================================================================

# Rows and sites are given, not derived from the netlist's area
set row_height  $floorplan(row_height)
set site_width  $floorplan(site_width)
set core_width  [expr {$outline(sites) * $site_width}]
set core_height [expr {$outline(rows) * $row_height}]
if {abs($core_width - $outline(core_width)) > 0.001 || abs($core_height - $outline(core_height)) > 0.001} {
    error "floorplan: $outline(rows) rows and $outline(sites) sites give [format %.2f $core_width] x [format %.2f $core_height] um, not $outline(core_width) x $outline(core_height)"
}
set core_lx $floorplan(margin_x)
set core_ly $floorplan(margin_y)
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux  [expr {$core_ux + $floorplan(margin_x)}]
set die_uy  [expr {$core_uy + $floorplan(margin_y)}]

initialize_floorplan -site $floorplan(site) \
    -die_area  [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
set row_count [llength [[block] getRows]]
if {$row_count != $outline(rows)} {
    error "floorplan: $row_count rows made, $outline(rows) wanted"
}
puts [format "floorplan: die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um, %d rows of %d sites" \
    $die_ux $die_uy [expr {$die_ux * $die_uy}] $core_width $core_height $outline(rows) $outline(sites)]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
set_routing_layers -signal $floorplan(route_bottom)-$floorplan(route_top)
source $grade_dir/clock_trunk_rule.tcl

# =============================================================================
# Macro rows
# =============================================================================

# Rows A and D on the north and south edges, B and C back to back, and the
# channels sharing what is left, the southern one rounded down to rows
set macro_height $floorplan(macro_height)
set gap          $floorplan(back_to_back)
set free_height  [expr {$core_height - 4 * $macro_height - $gap}]
set channel_2    [expr {floor($free_height / 2 / $row_height) * $row_height}]
set channel_1    [expr {$free_height - $channel_2}]

set row_y(D) $core_ly
set row_y(C) [expr {$row_y(D) + $macro_height + $channel_2}]
set row_y(B) [expr {$row_y(C) + $macro_height + $gap}]
set row_y(A) [expr {$core_uy - $macro_height}]
puts [format "floorplan: channel 1 %.2f um, channel 2 %.2f um, rows A to D at y %.2f %.2f %.2f %.2f" \
    $channel_1 $channel_2 $row_y(A) $row_y(B) $row_y(C) $row_y(D)]

set macros {}
set crossings {}
foreach {row orientation patterns} $floorplan(rows) {
    set x [expr {$core_lx + [dict get $floorplan(row_x) $row]}]
    set row_start($row) $x
    set gaps {}
    if {[dict exists $floorplan(row_gaps) $row]} {
        set gaps [dict get $floorplan(row_gaps) $row]
    }
    while {[llength $gaps] < [llength $patterns]} {
        lappend gaps 0
    }
    foreach pattern $patterns gap $gaps {
        set inst [find_macro $pattern]
        place_macro -macro_name [$inst getName] -location [list $x $row_y($row)] \
            -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        lappend macros $inst
        set x [expr {$x + [microns [[$inst getMaster] getWidth]]}]
        if {$gap > 0} {
            lappend crossings [list $x $row_y($row) [expr {$x + $gap}] [expr {$row_y($row) + $macro_height}]]
            set x [expr {$x + $gap}]
        }
    }
    set row_end($row) $x
    puts [format "floorplan: row %s from x %.2f to %.2f" $row $row_start($row) $row_end($row)]
}

# Rows B and C end on the east core edge, so that no strip of cells is
# left beyond the mesh macros
foreach row $floorplan(rows_to_east_edge) {
    if {abs($row_end($row) - $core_ux) > 0.001} {
        error "floorplan: row $row ends at [format %.2f $row_end($row)], the core at [format %.2f $core_ux]"
    }
}

set grid [[ord::get_db_tech] getManufacturingGrid]
set core_box [[block] getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
        [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        error "floorplan: [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "floorplan: [$inst getName] is off the manufacturing grid"
    }
}

# =============================================================================
# Blockages
# =============================================================================

set gap_lx [expr {min($row_start(B), $row_start(C))}]
odb::dbBlockage_create [block] [dbu $gap_lx] [dbu [expr {$row_y(C) + $macro_height}]] \
    [dbu $core_ux] [dbu $row_y(B)]

# Gaps between the macros of rows B and C carry wires between the channels
# on the lower layers, and hold no cell.
foreach box $crossings {
    lassign $box x1 y1 x2 y2
    odb::dbBlockage_create [block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    puts [format "floorplan: crossing gap from x %.2f to %.2f, y %.2f to %.2f" $x1 $x2 $y1 $y2]
}

# The die margin east of the mesh macros is the only way past rows B and C
# below TopMetal1 on that side. The first global route sent over 300
# tracks of channel-to-channel wiring up this 10 um strip, so it is
# closed below TopMetal1 and such nets climb over the macros instead.
set strip_ly [expr {$row_y(C) - $floorplan(macro_halo)}]
set strip_uy [expr {$row_y(B) + $macro_height + $floorplan(macro_halo)}]
foreach layer $floorplan(east_strip_layers) {
    odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $layer] \
        [dbu $core_ux] [dbu $strip_ly] [dbu $die_ux] [dbu $strip_uy]
}

# Keep-out on every layer, its edges down onto the manufacturing grid
set keepout_side [expr {$floorplan(keepout_share) * $core_height}]
set keepout_lx   [microns [expr {([dbu [expr {$core_ux - $keepout_side}]] / $grid) * $grid}]]
set keepout_ly   [microns [expr {([dbu [expr {$core_uy - $keepout_side}]] / $grid) * $grid}]]
odb::dbBlockage_create [block] [dbu $keepout_lx] [dbu $keepout_ly] [dbu $die_ux] [dbu $die_uy]
foreach layer $floorplan(keepout_layers) {
    odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $layer] \
        [dbu $keepout_lx] [dbu $keepout_ly] [dbu $die_ux] [dbu $die_uy]
}
puts [format "floorplan: keep-out %.2f um from x %.2f y %.2f, row A ends %.2f um west of it" \
    $keepout_side $keepout_lx $keepout_ly [expr {$keepout_lx - $row_end(A)}]]

# The kit's cells draw NWell beyond their outline, so the rows that meet
# the keep-out stop that far short of its west edge.
cut_rows -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo)
set row_stop [dbu [expr {$keepout_lx - $floorplan(well_overhang)}]]
set row_top  [dbu [expr {$keepout_ly - $floorplan(well_overhang)}]]
set shortened 0
foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $row_top || [$box xMax] <= $row_stop} continue
    set site_dbu [[$row getSite] getWidth]
    set sites [expr {($row_stop - [$box xMin]) / $site_dbu}]
    set name   [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set site   [$row getSite]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create [block] $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $site_dbu
    }
    incr shortened
}
puts [format "floorplan: %d rows end %.2f um or more west of the keep-out" $shortened $floorplan(well_overhang)]

# No rows in the crossing gaps, nor in the back-to-back band between two
# gaps that stand one above the other
set spans {}
foreach gap $crossings {
    lassign $gap x1 y1 x2 y2
    set key [list $x1 $x2]
    if {[dict exists $spans $key]} {
        lassign [dict get $spans $key] low high
        dict set spans $key [list [expr {min($low, $y1)}] [expr {max($high, $y2)}]]
    } else {
        dict set spans $key [list $y1 $y2]
    }
}
set cleared {}
dict for {key span} $spans {
    lappend cleared [concat [lindex $key 0] [lindex $span 0] [lindex $key 1] [lindex $span 1]]
}
set removed 0
foreach row [[block] getRows] {
    set box [$row getBBox]
    foreach gap $cleared {
        lassign $gap x1 y1 x2 y2
        if {[$box xMin] >= [dbu $x1] && [$box xMax] <= [dbu $x2] && [$box yMin] >= [dbu $y1] && [$box yMax] <= [dbu $y2]} {
            odb::dbRow_destroy $row
            incr removed
            break
        }
    }
}
if {[llength $crossings]} {
    puts "floorplan: $removed row pieces removed from [llength $crossings] crossing gaps"
}

# =============================================================================
# Pins
# =============================================================================

proc ports_of {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

# The regions of release 1.0: sensor link along channel 2, frame stream
# from row C up to row A, pixel output on the east edge south of the mesh
# macros, clocks and test east of row D. Each keeps clear of the macro
# rows, the keep-out and the core corners.
set clearance $floorplan(pin_clearance)
set groups [dict create \
    sns   [list [ports_of {sns_t*}] left  [expr {$row_y(D) + $macro_height + $clearance}] [expr {$row_y(C) - $clearance}]] \
    fs    [list [ports_of {fs_t*}]  left  $row_y(C) [expr {$row_y(A) - $clearance}]] \
    px    [list [ports_of {px_*}]   right [expr {$core_ly + $clearance}] [expr {$row_y(C) - $clearance}]] \
    south [list [ports_of $floorplan(pins_south)] bottom [expr {$row_end(D) + $clearance}] [expr {$core_ux - $clearance}]]]
dict for {group spec} $groups {
    lassign $spec names edge low high
    set_io_pin_constraint -pin_names $names -region $edge:$low-$high
}
place_pins -hor_layers $floorplan(pin_layer_west) -ver_layers $floorplan(pin_layer_south) \
    -exclude top:* -exclude right:[expr {$row_y(C) - $clearance}]-$die_uy

# Order along each edge as in release 1.4: the placer's slots of a group
# are kept and its pins dealt into them in that release's order.
set table [flow_env FLOW_PIN_PLACES]
set channel [open $table r]
set reference {}
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string match "pin\t*" $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 8} {
        error "pins: unread line in $table: $line"
    }
    lassign $fields name - - x1 y1 x2 y2
    dict set reference $name [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}
close $channel

set tech [ord::get_db_tech]
set dealt 0
dict for {group spec} $groups {
    lassign $spec names edge
    set axis [expr {$edge eq "bottom" ? 0 : 1}]
    set slots {}
    set ranked {}
    foreach name $names {
        if {![dict exists $reference $name]} {
            error "pins: $name has no place in $table"
        }
        set bterm [[block] findBTerm $name]
        set bpins [$bterm getBPins]
        if {[llength $bpins] != 1} {
            error "pins: $name has [llength $bpins] pins after placement"
        }
        set box [lindex [[lindex $bpins 0] getBoxes] 0]
        set centre [expr {$axis ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        lappend slots [list $centre [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend ranked [list [lindex [dict get $reference $name] $axis] $name]
    }
    set slots [lsort -integer -index 0 $slots]
    set ranked [lsort -integer -index 0 $ranked]
    foreach slot $slots entry $ranked {
        lassign $slot - layer_name x1 y1 x2 y2
        set bterm [[block] findBTerm [lindex $entry 1]]
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
        $bpin setPlacementStatus PLACED
        incr dealt
    }
    puts [format "pins: %-5s %3d pins on the %s edge from %.2f to %.2f" $group [llength $names] $edge \
        [microns [lindex $slots 0 0]] [microns [lindex $slots end 0]]]
}
puts "pins: $dealt signal pins in the order of $table"

source_hook floorplan
save_stage 1_floorplan
