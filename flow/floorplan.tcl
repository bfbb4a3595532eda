# -----------------------------------------------------------------------------
# floorplan.tcl : outline, macro rows, keep-out and pins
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

set core_width  $outline(core_width)
set core_height $outline(core_height)
set margin_x    $floorplan(margin_x)
set margin_y    $floorplan(margin_y)
if {$core_width <= 0 || $core_height <= 0} {
    error "floorplan: no outline in [flow_env FLOW_OUTLINE]"
}
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux  [expr {$core_ux + $margin_x}]
set die_uy  [expr {$core_uy + $margin_y}]

initialize_floorplan -site $floorplan(site) \
    -die_area  [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_ux $die_uy $core_width $core_height]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
set_routing_layers -signal $floorplan(route_bottom)-$floorplan(route_top)

# Double-width rule for the clock trunks, which the clock tree takes up
source $grade_dir/clock_trunk_rule.tcl

# =============================================================================
# Macro rows
# =============================================================================

# Rows A and D sit on the north and south core edges, B and C stand back to
# back with a narrow blockage between them, and the two channels share the
# height that is left.
set macro_height $floorplan(macro_height)
set gap          $floorplan(back_to_back)
set free_height  [expr {$core_height - 4 * $macro_height - $gap}]
set row_height   $floorplan(row_height)
set channel_2    [expr {floor($free_height / 2 / $row_height) * $row_height}]
set channel_1    [expr {$free_height - $channel_2}]

set row_y(D) $core_ly
set row_y(C) [expr {$row_y(D) + $macro_height + $channel_2}]
set row_y(B) [expr {$row_y(C) + $macro_height + $gap}]
set row_y(A) [expr {$core_uy - $macro_height}]
puts [format "floorplan: channel 1 %.2f um, channel 2 %.2f um, rows A to D at y %.2f %.2f %.2f %.2f" \
    $channel_1 $channel_2 $row_y(A) $row_y(B) $row_y(C) $row_y(D)]

set macros {}
foreach {row orientation patterns} $floorplan(rows) {
    set x [expr {$core_lx + $floorplan(corridor)}]
    foreach pattern $patterns {
        set inst [find_macro $pattern]
        place_macro -macro_name [$inst getName] -location [list $x $row_y($row)] \
            -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        lappend macros $inst
        set x [expr {$x + [microns [[$inst getMaster] getWidth]] + $floorplan(macro_gap)}]
    }
    set row_end($row) [expr {$x - $floorplan(macro_gap)}]
}

# Each macro inside the core, on the manufacturing grid and clear of the others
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
foreach first $macros {
    foreach second $macros {
        if {$first eq $second} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            error "floorplan: [$first getName] overlaps [$second getName]"
        }
    }
}

# =============================================================================
# Blockages
# =============================================================================

# Back-to-back gap between rows B and C
set gap_ux [expr {max($row_end(B), $row_end(C))}]
odb::dbBlockage_create [block] [dbu [expr {$core_lx + $floorplan(corridor)}]] [dbu [expr {$row_y(C) + $macro_height}]] \
    [dbu $gap_ux] [dbu $row_y(B)]

# North-east keep-out for the chip's aging monitors: no cell, wire or pin.
# Its edges go down onto the manufacturing grid, because the rails and
# straps that the grid cuts at them would end off the grid.
set keepout_side [expr {$floorplan(keepout_share) * $core_height}]
set keepout_lx   [microns [expr {([dbu [expr {$core_ux - $keepout_side}]] / $grid) * $grid}]]
set keepout_ly   [microns [expr {([dbu [expr {$core_uy - $keepout_side}]] / $grid) * $grid}]]
odb::dbBlockage_create [block] [dbu $keepout_lx] [dbu $keepout_ly] [dbu $die_ux] [dbu $die_uy]
foreach layer $floorplan(keepout_layers) {
    odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $layer] \
        [dbu $keepout_lx] [dbu $keepout_ly] [dbu $die_ux] [dbu $die_uy]
}
puts [format "floorplan: keep-out %.2f um from x %.2f y %.2f, row A ends at x %.2f" \
    $keepout_side $keepout_lx $keepout_ly $row_end(A)]

# Rows around the macros, then out of the keep-out
cut_rows -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo)
foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [dbu $keepout_ly] || [$box xMax] <= [dbu $keepout_lx]} continue
    set site_width [[$row getSite] getWidth]
    set sites [expr {([dbu $keepout_lx] - [$box xMin]) / $site_width}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set site [$row getSite]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create [block] $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $site_width
    }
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

# Sensor link along channel 2, frame stream from channel 2 up to row A,
# pixel output below the keep-out, clocks and test under the spine.
set clearance $floorplan(pin_clearance)
set sns_pins [ports_of {sns_t*}]
set fs_pins  [ports_of {fs_t*}]
set px_pins  [ports_of {px_*}]
set south_pins [ports_of $floorplan(pins_south)]

set channel_2_ly [expr {$row_y(D) + $macro_height}]
set channel_2_uy $row_y(C)
set_io_pin_constraint -pin_names $sns_pins -region left:[expr {$channel_2_ly + $clearance}]-[expr {$channel_2_uy - $clearance}]
set_io_pin_constraint -pin_names $fs_pins  -region left:[expr {$channel_2_uy}]-[expr {$row_y(A) - $clearance}]
set_io_pin_constraint -pin_names $px_pins  -region right:[expr {$core_ly + $clearance}]-[expr {$keepout_ly - $clearance}]
set spine_south [expr {max($row_end(C), $row_end(D)) + $clearance}]
set_io_pin_constraint -pin_names $south_pins -region bottom:$spine_south-[expr {$core_ux - $clearance}]

place_pins -hor_layers $floorplan(pin_layer_west) -ver_layers $floorplan(pin_layer_south) \
    -exclude top:* -exclude right:[expr {$keepout_ly - $clearance}]-$die_uy

source_hook floorplan
save_stage 1_floorplan
