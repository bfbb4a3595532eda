# -----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# -----------------------------------------------------------------------------
# openroad -exit scripts/check_floorplan.tcl, with FLOW_DEF, FLOW_OUTLINE,
# FLOW_SETTINGS and FLOW_TOP set

foreach name {FLOW_DEF FLOW_OUTLINE FLOW_SETTINGS FLOW_TOP PDK_ROOT FLOW_HOME} {
    if {![info exists env($name)] || $env($name) eq ""} {
        error "check: $name is not set"
    }
}
foreach file [list $env(FLOW_DEF) $env(FLOW_OUTLINE) $env(FLOW_SETTINGS)/floorplan.tcl $env(FLOW_SETTINGS)/place.tcl $env(FLOW_SETTINGS)/grade.tcl] {
    if {![file readable $file]} {
        error "check: cannot read $file"
    }
}
source $env(FLOW_SETTINGS)/floorplan.tcl
source $env(FLOW_SETTINGS)/place.tcl
if {[info exists env(FLOW_RELEASE_SETTINGS)] && $env(FLOW_RELEASE_SETTINGS) ne ""} {
    source $env(FLOW_RELEASE_SETTINGS)
}
source $env(FLOW_OUTLINE)

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters [list $floorplan(bank_master) $floorplan(mesh_master)]
# Layout views of the kit's OpenROAD platform, as the flow reads them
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
set tech [ord::get_db_tech]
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

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc covers {outer inner} {
    lassign $outer ox1 oy1 ox2 oy2
    lassign $inner ix1 iy1 ix2 iy2
    return [expr {$ox1 <= $ix1 && $oy1 <= $iy1 && $ox2 >= $ix2 && $oy2 >= $iy2}]
}

proc box_of {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_box [box_of $core]

# =============================================================================
# Outline and utilization
# =============================================================================

set width [expr {double([$core dx]) / $unit}]
set height [expr {double([$core dy]) / $unit}]
set same [expr {abs($width - $outline(core_width)) < 0.01 && abs($height - $outline(core_height)) < 0.01}]
result outline $same "core [um [$core dx]] x [um [$core dy]] um, settings $outline(core_width) x $outline(core_height) um"
set aspect [expr {$width / $height}]
result aspect [expr {abs($aspect - $floorplan(aspect)) <= $floorplan(aspect_tolerance) * $floorplan(aspect)}] \
    [format "%.4f against %.2f" $aspect $floorplan(aspect)]

set area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]

    # Fill cells are not placed logic
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
set utilization [expr {$area / (double([$core dx]) * [$core dy])}]
if {[info exists floorplan(row_x)]} {
    # A release with its own rows bounds each placement region instead
    # (scripts/region_density.tcl), so the whole-core figure is not judged.
    result utilization [expr {$unplaced == 0}] \
        [format "%.1f %% placed, not judged: the region density check bounds each region; %d unplaced" \
            [expr {100 * $utilization}] $unplaced]
} else {
    result utilization [expr {$utilization <= $floorplan(max_placed_utilization) && $unplaced == 0}] \
        [format "%.1f %% placed, at most %.0f %%; %d unplaced" [expr {100 * $utilization}] \
            [expr {100 * $floorplan(max_placed_utilization)}] $unplaced]
}

# =============================================================================
# Keep-out
# =============================================================================

set side [expr {round($floorplan(keepout_share) * [$core dy])}]
set keepout [list [expr {[$core xMax] - $side}] [expr {[$core yMax] - $side}] [$die xMax] [$die yMax]]

set blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [box_of [$blockage getBBox]] $keepout]} {
        set blocked 1
    }
}
result keepout $blocked "placement blockage over [um $side] um square"

set missing {}
foreach layer $floorplan(keepout_layers) {
    set found 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [covers [box_of $box] $keepout]} {
            set found 1
        }
    }
    if {!$found} {
        lappend missing $layer
    }
}
result keepout [expr {[llength $missing] == 0}] "routing blockage on $floorplan(keepout_layers); missing: [expr {[llength $missing] ? $missing : "none"}]"

set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [box_of [$inst getBBox]] $keepout]} {
        lappend intruders [$inst getName]
    }
}
foreach row [$block getRows] {
    if {[overlaps [box_of [$row getBBox]] $keepout]} {
        lappend intruders "row [$row getName]"
    }
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[overlaps [box_of $shape] $keepout]} {
                lappend intruders "supply wire of [$net getName]"
            }
        }
    }
}
result keepout [expr {[llength $intruders] == 0}] "cells, rows and supply wires inside: [llength $intruders] [lrange $intruders 0 4]"

# =============================================================================
# Pins
# =============================================================================

set edge_count {west 0 east 0 south 0 north 0}
set wrong {}
set expected {}
foreach edge {west east south} {
    foreach pattern $floorplan(pins_$edge) {
        set pattern [string map [list \[ \\\[ \] \\\]] $pattern]
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [string map {\\ {}} [$bterm getName]]]} {
                dict set expected [$bterm getName] $edge
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        lappend wrong "$name has [llength $pins] pins"
        continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    set box [box_of $shape]
    lassign $box x1 y1 x2 y2
    if {$x1 <= [$die xMin]} {
        set edge west
    } elseif {$x2 >= [$die xMax]} {
        set edge east
    } elseif {$y1 <= [$die yMin]} {
        set edge south
    } else {
        set edge north
    }
    dict incr edge_count $edge
    if {![dict exists $expected $name] || [dict get $expected $name] ne $edge} {
        lappend wrong "$name on the $edge edge"
    }
    if {$edge ne "north" && $layer ne $floorplan(pin_layer_$edge)} {
        lappend wrong "$name on $layer"
    }
    if {[overlaps $box $keepout]} {
        lappend wrong "$name in the keep-out"
    }
}
set counts_ok [expr {[dict get $edge_count north] == 0}]
foreach {edge count} $floorplan(pin_count) {
    if {[dict get $edge_count $edge] != $count} {
        set counts_ok 0
    }
}
result pins $counts_ok "west [dict get $edge_count west], east [dict get $edge_count east], south [dict get $edge_count south], north [dict get $edge_count north]; wanted $floorplan(pin_count)"
result pins [expr {[llength $wrong] == 0}] "side, layer and keep-out of every pin; faults: [llength $wrong] [lrange $wrong 0 4]"

# =============================================================================
# Macros
# =============================================================================

set faults {}
set previous_y ""
foreach {row orientation patterns} $floorplan(rows) {
    set row_y ""
    foreach pattern $patterns {
        set found {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] in $sram_masters && [string match $pattern [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            lappend faults "$pattern matches [llength $found]"
            continue
        }
        set inst [lindex $found 0]
        if {[$inst getOrient] ne $orientation} {
            lappend faults "[$inst getName] in [$inst getOrient], not $orientation"
        }
        if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
            lappend faults "[$inst getName] is [$inst getPlacementStatus]"
        }
        if {![covers $core_box [box_of [$inst getBBox]]]} {
            lappend faults "[$inst getName] outside the core"
        }
        set y [[$inst getBBox] yMin]
        if {$row_y ne "" && $y != $row_y} {
            lappend faults "[$inst getName] out of row $row"
        }
        set row_y $y
        lappend row_boxes($row) [box_of [$inst getBBox]]
    }

    # Rows of a release with its own floorplan: the west edge, the gaps
    # between the macros and the rows that end on the east core edge
    if {[info exists floorplan(row_x)] && [info exists row_boxes($row)]} {
        set x [expr {[$core xMin] + round([dict get $floorplan(row_x) $row] * $unit)}]
        set gaps {}
        if {[dict exists $floorplan(row_gaps) $row]} {
            set gaps [dict get $floorplan(row_gaps) $row]
        }
        while {[llength $gaps] < [llength $row_boxes($row)]} {
            lappend gaps 0
        }
        foreach box $row_boxes($row) gap $gaps {
            if {[lindex $box 0] != $x} {
                lappend faults "row $row: a macro at x [um [lindex $box 0]], planned at [um $x]"
            }
            set x [expr {[lindex $box 2] + round($gap * $unit)}]
        }
        if {$row in $floorplan(rows_to_east_edge) && [lindex $row_boxes($row) end 2] != [$core xMax]} {
            lappend faults "row $row ends at [um [lindex $row_boxes($row) end 2]], not on the east core edge"
        }
    }
    if {$previous_y ne "" && $row_y ne "" && $row_y >= $previous_y} {
        lappend faults "row $row is not south of the row before"
    }
    set previous_y $row_y
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach first $macros {
    foreach second $macros {
        if {$first ne $second && [overlaps [box_of [$first getBBox]] [box_of [$second getBBox]]]} {
            lappend faults "[$first getName] overlaps [$second getName]"
        }
    }
}
result macros [expr {[llength $faults] == 0 && [llength $macros] == 10}] \
    "[llength $macros] macros in rows A to D, orientation and rows; faults: [llength $faults] [lrange $faults 0 3]"

# =============================================================================
# Scan chains
# =============================================================================

set scan_masters [dict values $scan(swap)]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        dict set flops [$inst getName] $inst
    }
}

# Clock domain of a flop: the clock port reached backwards through
# buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next "NULL"
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
                set next [$pin getNet]
            }
        }
        set net $next
    }
    return ""
}

# Scan pins and scan outputs behind a net, through buffers, delay cells
# and inverters
proc follow {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {[[$pin getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
                set out [[$inst findITerm [expr {[string match sg13g2_inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
                if {$out ne "NULL"} {
                    lappend pending $out
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
    }
    return $found
}

set chain_faults {}
set visited {}
set lengths {}
foreach {clock chains} $scan(chains) {
    foreach chain $chains {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
            lappend chain_faults "scan_in\[$chain\] unconnected"
            continue
        }
        set net [$scan_in getNet]
        set length 0
        set tail ""
        set ended 0
        while {!$ended} {
            set next [follow $net]
            if {[llength $next] != 1} {
                lappend chain_faults "chain $chain forks or stops after $length flops at [llength $next] ends"
                break
            }
            lassign [lindex $next 0] kind target
            if {$kind eq "port"} {
                if {$target ne "scan_out\[$chain\]"} {
                    lappend chain_faults "chain $chain ends on $target"
                }
                set ended 1
                break
            }
            set name [$target getName]
            if {[dict exists $visited $name]} {
                lappend chain_faults "chain $chain meets $name twice"
                break
            }
            dict set visited $name $chain
            set source [clock_source [$target findITerm CLK]]
            if {$source ne $clock} {
                lappend chain_faults "chain $chain on $clock holds $name clocked from '$source'"
            }
            incr length
            set tail $target
            set net [[$target findITerm Q] getNet]
            if {$net eq "NULL"} {
                lappend chain_faults "chain $chain stops at $name"
                break
            }
        }
        if {$tail ne ""} {
            foreach pattern $scan(first_stages) {
                if {[string match $pattern [string map {\\ {}} [$tail getName]]]} {
                    lappend chain_faults "chain $chain ends on the first stage [$tail getName]"
                }
            }
        }
        lappend lengths $length
    }
}
set outside [expr {[dict size $flops] - [dict size $visited]}]
result chains [expr {[llength $chain_faults] == 0 && $outside == 0}] \
    "[llength $lengths] chains of $lengths flops, [dict size $flops] scan flops, $outside on no chain; faults: [llength $chain_faults] [lrange $chain_faults 0 3]"

# =============================================================================
# Routing layers
# =============================================================================

set top_level [[$tech findLayer $floorplan(route_top)] getRoutingLevel]
set above {}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend above "[$net getName] on [$layer getName]"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                lappend above "pin [$bterm getName] on [[$shape getTechLayer] getName]"
            }
        }
    }
}
result layers [expr {[llength $above] == 0}] "nothing above $floorplan(route_top); faults: [llength $above] [lrange $above 0 3]"

# Clock trunk rule at twice the width and spacing of each trunk layer
source $env(FLOW_SETTINGS)/grade.tcl
set rule [$block findNonDefaultRule $grade(trunk_rule)]
set rule_faults {}
if {$rule eq "NULL"} {
    lappend rule_faults "no rule $grade(trunk_rule)"
} else {
    foreach name $grade(trunk_layers) {
        set layer [$tech findLayer $name]
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
            lappend rule_faults "no $name width"
        } elseif {[$layer_rule getWidth] != $grade(trunk_factor) * [$layer getWidth]} {
            lappend rule_faults "$name at [um [$layer_rule getWidth]] um"
        }
    }
}
result layers [expr {[llength $rule_faults] == 0}] "trunk rule $grade(trunk_rule) on $grade(trunk_layers) at $grade(trunk_factor) times the width; faults: [llength $rule_faults] $rule_faults"

if {$failures} {
    error "check: $failures checks failed"
}
puts "check: all passed"
