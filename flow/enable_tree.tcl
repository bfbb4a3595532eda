# -----------------------------------------------------------------------------
# enable_tree.tcl : test control trees with a tap per channel
# -----------------------------------------------------------------------------

# Sourced by place_global.tcl between placement and the buffer repair.
# Each test control port drives a root buffer, and the root a tap for each
# channel and one for the spine. The taps of the channels stand at the
# channel mouths, so no net of the tree crosses the macro rows that stand
# back to back; the repair then builds each tap's own tree inside its
# region.

set rows [back_to_back_rows]
set spine_x [dict get $rows east]
set split_y [expr {([lindex [dict get $rows south] 1] + [lindex [dict get $rows north] 0]) / 2}]
set tap_x [expr {$spine_x + [dbu $scan(enable_tap_offset)]}]
foreach side {south north} {
    lassign [dict get $rows ${side}_channel] low high
    set mouth_y($side) [expr {($low + $high) / 2}]
}

foreach port $scan(enable_ports) {
    set bterm [[block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan: no port $port"
    }
    set net [$bterm getNet]
    if {[info exists scan(enable_tap_from_pin)] && $scan(enable_tap_from_pin)} {
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        set tap_x [expr {[$pin_box xMin] + [dbu $scan(enable_tap_offset)]}]
    }

    # Past the port buffer
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match port_buffer* [$inst getName]]} break
        set next ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set next [$iterm getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} break
        set net $next
    }

    # Timing-driven placement has already buffered the net. Its buffers and
    # inverters are taken out and every load goes back on the net, which
    # must leave each load with its own polarity.
    set front [list [list $net 0]]
    set leaves {}
    set removed {}
    while {[llength $front] > 0} {
        lassign [lindex $front 0] tree_net parity
        set front [lrange $front 1 end]
        foreach iterm [$tree_net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_\d+$} $master - kind] && (![string match _* [$inst getName]] || $parity)} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend front [list [$output getNet] [expr {$kind eq "inv" ? !$parity : $parity}]]
                    }
                }
                lappend removed $inst
            } else {
                lappend leaves [list $iterm $parity]
            }
        }
    }
    set inverse {}
    foreach leaf $leaves {
        lassign $leaf iterm parity
        if {$parity} {
            lappend inverse $iterm
        }
    }
    foreach inst $removed {
        foreach iterm [$inst getITerms] {
            set old [$iterm getNet]
            if {$old ne "NULL" && $old ne $net && [$iterm isOutputSignal]} {
                foreach load [$old getITerms] {
                    if {[$load isInputSignal] && [$load getInst] ni $removed} {
                        $load disconnect
                        $load connect $net
                    }
                }
            }
        }
    }
    set outputs {}
    foreach inst $removed {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [$iterm getNet]
            }
        }
    }
    foreach inst $removed {
        odb::dbInst_destroy $inst
    }
    foreach old [lsort -unique $outputs] {
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    puts "scan: $port tree of [llength $removed] buffers taken out, [llength $leaves] loads back on [$net getName]"

    # Loads that take the port inverted, through a synthesized inverter
    # that the repair folded into its tree, go on one inverter of the
    # port. It stands on the load nearest their centre, so that it lands
    # in a row, and joins the tap of its region.
    if {[llength $inverse] > 0} {
        set sum_x 0
        set sum_y 0
        foreach iterm $inverse {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set centre_x [expr {$sum_x / [llength $inverse]}]
        set centre_y [expr {$sum_y / [llength $inverse]}]
        set nearest ""
        foreach iterm $inverse {
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest [list $x $y]
                set best $distance
            }
        }
        set inverter [odb::dbInst_create [block] [[ord::get_db] findMaster $scan(enable_inverse)] ${port}_inverter]
        $inverter setLocation {*}$nearest
        $inverter setPlacementStatus PLACED
        set inverse_net [odb::dbNet_create [block] ${port}_inverse]
        foreach iterm $inverse {
            $iterm disconnect
            $iterm connect $inverse_net
        }
        foreach iterm [$inverter getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $inverse_net
            }
        }
        puts "scan: $port inverted for [llength $inverse] loads by ${port}_inverter"
    }

    # Loads by region
    array unset region
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        if {$x >= $spine_x} {
            set side spine
        } elseif {$y < $split_y} {
            set side south
        } else {
            set side north
        }
        lappend region($side) "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lappend region_y($side) $y
    }

    # Taps, then the root that drives them
    foreach side {south north spine} {
        if {![info exists region($side)]} continue
        if {$side eq "spine"} {
            set ys [lsort -integer $region_y($side)]
            set y [lindex $ys [expr {[llength $ys] / 2}]]
        } else {
            set y $mouth_y($side)
        }
        insert_buffer -load_pins [get_pins $region($side)] -buffer_cell $scan(enable_tap) \
            -location [list [microns $tap_x] [microns $y]] \
            -buffer_name ${port}_tap_$side -net_name ${port}_tap_$side
        puts [format "scan: %s tap %s at (%.1f %.1f) drives %d pins" \
            $port $side [microns $tap_x] [microns $y] [llength $region($side)]]
    }
    set driver_x $tap_x
    set driver_y 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] driver_x driver_y
        }
    }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            set box [$pin getBBox]
            set driver_x [$box xMin]
            set driver_y [$box yMin]
        }
    }
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $scan(enable_root) \
        -location [list [microns $driver_x] [microns $driver_y]] \
        -buffer_name ${port}_root -net_name ${port}_root
    unset -nocomplain region_y
}
