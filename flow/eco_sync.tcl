# -----------------------------------------------------------------------------
# eco_sync.tcl : sync polarity ECO on the routed release 1.0 layout, first
# stage: new cells placed and connected, wires of nets that lose a pin
# removed
# -----------------------------------------------------------------------------
# The placed layout goes out as a DEF with the lists of touched nets and new
# cells, for flow/eco_route.tcl, which routes those nets with every other
# wire held as it is.

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/grade.tcl
source $flow_dir/settings/eco_sync.tcl

read_timing
read_db [flow_env FLOW_ECO_FROM]
set eco_to [flow_env FLOW_ECO_TO]

# =============================================================================
# Patch
# =============================================================================

set channel [open [flow_env FLOW_ECO_PATCH] r]
set patch {}
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lappend patch $line
}
close $channel

# Layout names escape the brackets of bus bits
proc find_inst {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [[block] findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "eco_sync: no instance $name"
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_sync: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc find_net {ref} {
    if {[string match pin:* $ref]} {
        set path [string range $ref 4 end]
        set slash [string last / $path]
        set net [[find_iterm [find_inst [string range $path 0 [expr {$slash - 1}]]] \
            [string range $path [expr {$slash + 1}] end]] getNet]
    } elseif {[string match port:* $ref]} {
        set net [[[block] findBTerm [string range $ref 5 end]] getNet]
    } else {
        set net [[block] findNet $ref]
    }
    if {$net eq "NULL"} {
        error "eco_sync: no net for $ref"
    }
    return $net
}

proc touch {net} {
    if {$net ne "NULL" && $net ni $::touched} {
        lappend ::touched $net
    }
}

# A net that loses a pin loses its whole wire; one that only gains pins
# keeps its wire, which the routing stage extends.
proc lose {net} {
    touch $net
    if {$net ne "NULL" && $net ni $::lost} {
        lappend ::lost $net
    }
}

remove_fillers

# New cells stand at the mean place of what they connect to until the
# legalizer moves them to free sites.
set new_insts {}
set touched {}
set lost {}
set clocked {}
set chained {}
foreach line $patch {
    set words [split $line]
    switch -- [lindex $words 0] {
        net {
            odb::dbNet_create [block] [lindex $words 1]
        }
        cell {
            lassign $words - name master x y
            set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
            if {$inst eq "NULL"} {
                error "eco_sync: cannot create $name of $master"
            }
            $inst setLocation [dbu $x] [dbu $y]
            $inst setPlacementStatus PLACED
            lappend new_insts $inst
        }
        connect {
            lassign $words - name pin ref
            set net [find_net $ref]
            [find_iterm [find_inst $name] $pin] connect $net
            touch $net
        }
        reconnect {
            lassign $words - name pin ref
            set iterm [find_iterm [find_inst $name] $pin]
            lose [$iterm getNet]
            $iterm disconnect
            set net [find_net $ref]
            $iterm connect $net
            touch $net
            puts "eco_sync: $name/$pin moved to [$net getName]"
        }
        clock {
            lassign $words - name pin root
            lappend clocked [list [find_inst $name] $pin $root]
        }
        scan {
            lassign $words - name chain after
            set flop [find_inst $name]
            set next [find_iterm [find_inst $after] SCD]
            set scan_net [$next getNet]
            [find_iterm $flop SCD] connect $scan_net
            $next disconnect
            $next connect [[find_iterm $flop Q] getNet]
            lose $scan_net
            lappend chained $name
            puts "eco_sync: $name joins chain $chain ahead of $after"
        }
        default {
            error "eco_sync: unread patch line '$line'"
        }
    }
}

# =============================================================================
# Clock sinks
# =============================================================================

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Leaves of a clock root: nets of its repeater tree with a register clock
# pin among their sinks
proc clock_leaves {root_net} {
    set leaves {}
    set queue [list $root_net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set is_leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                set out [output_net $inst]
                if {$out ne "NULL"} {
                    lappend queue $out
                }
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                set is_leaf 1
            }
        }
        if {$is_leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc distance {inst_a inst_b} {
    lassign [$inst_a getLocation] xa ya
    lassign [$inst_b getLocation] xb yb
    return [microns [expr {abs($xa - $xb) + abs($ya - $yb)}]]
}

set leaf_count 0
foreach item $clocked {
    lassign $item flop pin root

    # A leaf chosen by the patch: the flop moves beside its driver, so its
    # clock wire stays as short as those of the other sinks.
    if {[string match pin:* $root]} {
        set leaf [find_net $root]
        [find_iterm $flop $pin] connect $leaf
        touch $leaf
        $flop setLocation {*}[[driver_of $leaf] getLocation]
        puts [format "eco_sync: %s/%s on leaf %s (%d sinks now)" [$flop getName] $pin [$leaf getName] [sink_count $leaf]]
        continue
    }

    # Otherwise the nearest leaf of the root within reach, or a leaf cell
    # of its own
    if {[string match port:* $root]} {
        set root_net [[[block] findBTerm [string range $root 5 end]] getNet]
    } else {
        set root_net [output_net [find_inst [string range $root 5 end]]]
    }
    set best ""
    set best_distance 0.0
    set nearest ""
    set nearest_distance 0.0
    foreach leaf [clock_leaves $root_net] {
        set driver [driver_of $leaf]
        if {$driver eq "NULL"} continue
        set away [distance $driver $flop]
        if {$nearest eq "" || $away < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $away
        }
        if {[sink_count $leaf] >= $eco_sync(fanout_limit)} continue
        if {$best eq "" || $away < $best_distance} {
            set best $leaf
            set best_distance $away
        }
    }
    if {$best ne "" && $best_distance <= $eco_sync(leaf_reach)} {
        [find_iterm $flop $pin] connect $best
        touch $best
        $flop setLocation {*}[[driver_of $best] getLocation]
        puts [format "eco_sync: %s/%s on leaf %s (%d sinks now), driver %.1f um from the first place" \
            [$flop getName] $pin [$best getName] [sink_count $best] $best_distance]
        continue
    }

    # A leaf cell of its own, of the nearest leaf's master and fed from the
    # same net, so the polarity of the tree stays
    if {$nearest eq ""} {
        error "eco_sync: clock $root has no leaf"
    }
    set leaf_driver [driver_of $nearest]
    set parent ""
    foreach iterm [$leaf_driver getITerms] {
        if {[$iterm isInputSignal]} {
            set parent [$iterm getNet]
            set input_pin [[$iterm getMTerm] getName]
        }
        if {[$iterm isOutputSignal]} {
            set output_pin [[$iterm getMTerm] getName]
        }
    }
    if {$parent eq "" || [sink_count $parent] >= $eco_sync(fanout_limit)} {
        error "eco_sync: no leaf of $root within reach of [$flop getName] and no room above [$nearest getName]"
    }
    incr leaf_count
    set name eco_leaf_$leaf_count
    set leaf_cell [odb::dbInst_create [block] [$leaf_driver getMaster] $name]
    $leaf_cell setLocation {*}[$flop getLocation]
    $leaf_cell setPlacementStatus PLACED
    set net [odb::dbNet_create [block] ${name}_net]
    $net setSigType CLOCK
    [find_iterm $leaf_cell $input_pin] connect $parent
    [find_iterm $leaf_cell $output_pin] connect $net
    [find_iterm $flop $pin] connect $net
    lappend new_insts $leaf_cell
    touch $parent
    touch $net
    puts [format "eco_sync: %s/%s on a new leaf cell %s from %s" [$flop getName] $pin $name [$parent getName]]
}

# Other new cells at the mean place of the pins on their nets, nets of
# over eight pins aside
set flops {}
foreach item $clocked {
    lappend flops [lindex $item 0]
}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_insts {
        if {$inst in $flops || [string match eco_leaf_* [$inst getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set pins [$net getITerms]
            if {[llength $pins] > $eco_sync(fanout_limit) + 1} continue
            foreach other $pins {
                if {[$other getInst] eq $inst} continue
                lassign [[$other getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        }
    }
}

foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
global_connect

# =============================================================================
# Legal places
# =============================================================================

# New cells keep off the places where the release 1.0 abstract leaves the
# layers above the cells free, so that their pins are reached by wires
# inside that abstract's obstructions.
set keep_off {}
set channel [open [flow_env FLOW_ECO_KEEP_OFF] r]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign [split $line \t] x1 y1 x2 y2
    lappend keep_off [odb::dbBlockage_create [block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
}
close $channel
puts "eco_sync: [llength $keep_off] placement blockages over free areas of the release 1.0 abstract"

set locked {}
foreach inst [[block] getInsts] {
    if {$inst in $new_insts} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend locked $inst
    }
}
detailed_placement -max_displacement $eco_sync(max_displacement)
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach blockage $keep_off {
    odb::dbBlockage_destroy $blockage
}
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts [format "eco_sync: %s %s at (%.2f %.2f)" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}

# =============================================================================
# Touched nets
# =============================================================================

set count 0
set cleared 0
foreach net $touched {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && $net in $lost} {
        odb::dbWire_destroy $wire
        incr cleared
    }
    incr count
}
puts "eco_sync: [llength $new_insts] cells added, $count nets touched, $cleared of them lost a pin and their wire"

set channel [open $eco_to.nets w]
foreach net $touched {
    if {[$net getSigType] in {POWER GROUND}} continue
    puts $channel [$net getName]
}
close $channel
set channel [open $eco_to.cells w]
foreach inst $new_insts {
    puts $channel [$inst getName]
}
close $channel
write_def $eco_to.def
puts "eco_sync: saved $eco_to.def, $eco_to.nets and $eco_to.cells"
