# -----------------------------------------------------------------------------
# clock_trunk.tcl : trunk taps in the spine for each channel
# -----------------------------------------------------------------------------

# =============================================================================
# Channels
# =============================================================================

proc box_microns {inst} {
    set box [$inst getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

lassign [box_microns [find_macro *u_bank_l0_r0_w0*]] - row_a_bottom - -
lassign [box_microns [find_macro *u_bank_l0_r1_w0*]] - row_b_bottom - row_b_top
lassign [box_microns [find_macro *u_bank_l1_r0_w0*]] - row_c_bottom - row_c_top
lassign [box_microns [find_macro *u_bank_l1_r1_w0*]] - - - row_d_top
lassign [box_microns [find_macro *u_mesh?u_sram_odd*]] - - rows_ab_east -

set channel_1_middle [expr {($row_b_top + $row_a_bottom) / 2}]
set channel_2_middle [expr {($row_d_top + $row_c_bottom) / 2}]
set channel_split    [expr {($row_b_bottom + $row_c_top) / 2}]
set spine_x          [expr {$rows_ab_east + $cts(spine_offset)}]

# =============================================================================
# Taps
# =============================================================================

# Root buffer at a clock pin and the net it drives
proc clock_root {port} {
    set bterm [[block] findBTerm $port]
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set root [$iterm getInst]
        }
    }
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list $root [$iterm getNet]]
        }
    }
    error "cts: no root buffer on $port"
}

# Load pins of a net, each with the middle height of its cell
proc sink_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [box_microns [$iterm getInst]] - bottom - top
        lappend pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [expr {($bottom + $top) / 2}]]
    }
    return $pins
}

proc place_tap {name pins x y} {
    set inst [insert_buffer -load_pins [get_pins $pins] -buffer_cell $::cts(trunk_buffer) \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net]
    lappend ::trunk_taps $inst
    puts [format "cts: tap %s at (%.1f %.1f) drives %d pins" $name $x $y [llength $pins]]
    return $inst
}

# Each clock splits at the back-to-back rows: sinks north of them hang on
# a tap at the mouth of channel 1, the rest on one at the mouth of channel
# 2, straight north of the pin. The channel 1 tap is fed through a
# repeater east of the mesh macros, so that the trunk climbs in the spine
# and never crosses a macro row. Where the mesh macros reach the east
# core edge, the climb_offset setting puts the repeater and the channel 1
# tap that far east of the pin, and the trunk climbs over rows C and B.
proc split_trunk {port offset} {
    lassign [clock_root $port] root net
    set pin_x [microns [[$root getBBox] xMin]]
    set north {}
    set south {}
    foreach pin [sink_pins $net] {
        lassign $pin name y
        if {$y > $::channel_split} {
            lappend north $name
        } else {
            lappend south $name
        }
    }
    set name trunk_[regsub -all {[^A-Za-z0-9]} $port _]
    set channel_1_y [expr {$::channel_1_middle + $offset}]
    set channel_2_y [expr {$::channel_2_middle + $offset}]
    set climb_x $::spine_x
    if {[info exists ::cts(climb_offset)]} {
        set climb_x [expr {$pin_x + $::cts(climb_offset)}]
    }
    if {[llength $north]} {
        set tap [place_tap ${name}_north $north $climb_x $channel_1_y]
        place_tap ${name}_spine [list [$tap getName]/A] $climb_x $channel_2_y
    }
    if {[llength $south]} {
        place_tap ${name}_south $south $pin_x $channel_2_y
    }
}

set trunk_taps {}
split_trunk pix_clk 0.0
split_trunk sns_clk -$cts(tap_spacing)

# Repair and the tree builder keep the taps where they stand.
set_dont_touch $trunk_taps

# =============================================================================
# Leaf buffers in line with their drivers
# =============================================================================

# A leaf buffer drives registers only; the net into it is the last trunk
# level. Each leaf buffer is moved to the row of its driver, so that this
# net runs along a channel on Metal5 and the climb to the registers falls
# on the leaf net, which keeps the default rule. Without the move the last
# trunk level held most of the TopMetal1 trunk, at three tracks a wire.
# The leaf nets grow by the climb, so the weakest leaf cells are upsized;
# left at size 1 they drove register clock pins at up to 157 ps at the
# typical corner, over its 150 ps limit.
proc is_tree_cell {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

proc align_leaf_buffers {} {
    set moved 0
    set upsized 0
    set total 0.0
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {$driver eq "" || [llength $loads] == 0} continue
        set trunk 1
        foreach load $loads {
            if {![is_tree_cell $load]} {
                set trunk 0
            }
        }
        if {!$trunk} continue
        lassign [$driver getLocation] - driver_y
        foreach load $loads {
            if {[$load isFixed] || [$load isDoNotTouch]} continue
            set leaf 1
            foreach iterm [$load getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    foreach sink [[$iterm getNet] getITerms] {
                        if {[$sink isInputSignal] && [is_tree_cell [$sink getInst]]} {
                            set leaf 0
                        }
                    }
                }
            }
            if {!$leaf} continue
            lassign [$load getLocation] x y
            set total [expr {$total + abs($y - $driver_y)}]
            $load setLocation $x $driver_y
            $load setPlacementStatus PLACED
            incr moved
            set master [[$load getMaster] getName]
            if {[info exists ::cts(climb_upsize)] && [microns [expr {abs($y - $driver_y)}]] > $::cts(long_climb)
                && [dict exists $::cts(climb_upsize) $master]} {
                replace_cell [$load getName] [dict get $::cts(climb_upsize) $master]
                incr upsized
            } elseif {[dict exists $::cts(leaf_upsize) $master]} {
                replace_cell [$load getName] [dict get $::cts(leaf_upsize) $master]
                incr upsized
            }
        }
    }
    puts [format "cts: %d leaf buffers moved to the rows of their drivers, %.0f um in all, %d of them upsized" \
        $moved [microns $total] $upsized]
}
