# -----------------------------------------------------------------------------
# trial.tcl : two blocks routed to the die edges
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

proc env_value {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "trial: $name is not set"
    }
    return $::env($name)
}

set out_dir [env_value CHIP_DIR]
set block   [env_value CHIP_BLOCK]
file mkdir $out_dir
puts "trial: threads [thread_count]"

# =============================================================================
# Views and netlist
# =============================================================================

# The cell library is read only for its site, which the floorplan needs
set platform [env_value FLOW_HOME]/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_lef [env_value CHIP_LEF]
read_liberty [env_value CHIP_LIB]
read_verilog [env_value CHIP_NETLIST]
link_design chip_trial

# =============================================================================
# Floorplan
# =============================================================================

set master [[ord::get_db] findMaster $block]
if {$master eq "NULL"} {
    error "trial: no master $block"
}
set block_width  [ord::dbu_to_microns [$master getWidth]]
set block_height [ord::dbu_to_microns [$master getHeight]]
foreach {value grid} [list $block_width $chip(track_x) $block_height $chip(track_y) \
                          $chip(margin_x) $chip(track_x) $chip(margin_y) $chip(track_y) $chip(gap) $chip(track_x)] {
    set steps [expr {$value / $grid}]
    if {abs($steps - round($steps)) > 1e-6} {
        error "trial: $value um is not a whole number of $grid um tracks"
    }
}

set right_x [expr {$chip(margin_x) + $block_width + $chip(gap)}]
set die_x   [expr {$right_x + $block_width + $chip(margin_x)}]
set die_y   [expr {$chip(margin_y) + $block_height + $chip(margin_y)}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_x $die_y] -core_area [list 0 0 $die_x $die_y]
puts [format "trial: die %.2f x %.2f um, blocks %.2f x %.2f um, gap %.2f um" \
    $die_x $die_y $block_width $block_height $chip(gap)]

foreach {key x} [list left $chip(margin_x) right $right_x] {
    lassign $chip($key) name orientation
    place_macro -macro_name $name -location [list $x $chip(margin_y)] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $chip(track_x) -y_offset 0 -y_pitch $chip(track_y)
}
make_tracks TopMetal1
make_tracks TopMetal2

# =============================================================================
# Top pins
# =============================================================================

# Each top pin faces its block pin across the margin. A block pin that faces
# the other block gets its top pin on the nearer of the north and south
# edges, in the gap beside its own block.
set design   [ord::get_db_block]
set dbu      [$design getDbUnitsPerMicron]
set die_mid  [expr {$die_y / 2.0}]
set gap_pins {}

foreach inst [$design getInsts] {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMin] == [$box xMin]} {
            set side west
        } elseif {[$pin xMax] == [$box xMax]} {
            set side east
        } elseif {[$pin yMin] == [$box yMin]} {
            set side south
        } elseif {[$pin yMax] == [$box yMax]} {
            set side north
        } else {
            error "trial: pin [$inst getName]/[[$iterm getMTerm] getName] is not on an edge"
        }
        set center_x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
        set center_y [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
        set bterm [lindex [$net getBTerms] 0]
        set facing_block [expr {($side eq "east" && [$box xMax] < $right_x * $dbu) ||
                                ($side eq "west" && [$box xMin] >= $right_x * $dbu)}]
        if {$facing_block} {
            lappend gap_pins [list $side [expr {$center_y < $die_mid ? "south" : "north"}] \
                $center_y $box [$bterm getName]]
            continue
        }
        set inset [expr {$chip(pin_length) / 2.0}]
        switch $side {
            west  { set location [list $inset $center_y] }
            east  { set location [list [expr {$die_x - $inset}] $center_y] }
            south { set location [list $center_x $inset] }
            north { set location [list $center_x [expr {$die_y - $inset}]] }
        }
        set layer [dict get $chip(edge_layer) $side]
        set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
        place_pin -pin_name [$bterm getName] -layer $layer -location $location \
            -pin_size [expr {$side in {west east} ? [list $chip(pin_length) $width] : [list $width $chip(pin_length)]}] \
            -force_to_die_boundary
    }
}

# Gap pins in order of their distance from the edge they go to, the nearest
# one closest to its block, so that no two of them cross
foreach edge {south north} {
    foreach side {east west} {
        set group {}
        foreach entry $gap_pins {
            if {[lindex $entry 0] eq $side && [lindex $entry 1] eq $edge} {
                lappend group $entry
            }
        }
        set group [lsort -real -index 2 -[expr {$edge eq "south" ? "increasing" : "decreasing"}] $group]
        set step 0
        foreach entry $group {
            lassign $entry side edge center_y box name
            set offset [expr {$chip(gap_inset) + $step * $chip(gap_pitch)}]
            if {$side eq "east"} {
                set x [expr {[ord::dbu_to_microns [$box xMax]] + $offset}]
            } else {
                set x [expr {[ord::dbu_to_microns [$box xMin]] - $offset}]
            }
            set layer [dict get $chip(edge_layer) $edge]
            set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
            set y [expr {$edge eq "south" ? $chip(pin_length) / 2.0 : $die_y - $chip(pin_length) / 2.0}]
            place_pin -pin_name $name -layer $layer -location [list $x $y] \
                -pin_size [list $width $chip(pin_length)] -force_to_die_boundary
            incr step
        }
    }
}
puts "trial: [llength [$design getBTerms]] top pins, [llength $gap_pins] of them in the gap"
write_def $out_dir/placed.def

# =============================================================================
# Global route
# =============================================================================

# No supply is routed at this level. The trial concerns signal access to the
# block pins only, and the blocks' own straps are not part of it.
set_routing_layers -signal $chip(route_bottom)-$chip(route_top)
global_route -verbose
write_guides $out_dir/route.guide

# =============================================================================
# Detailed route
# =============================================================================

detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
write_def $out_dir/routed.def
