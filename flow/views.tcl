# -----------------------------------------------------------------------------
# views.tcl : abstract, netlists and pin order of the final layout
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/views.tcl
set views_dir [flow_env FLOW_VIEWS_DIR]
file mkdir $views_dir

read_timing
read_db $stage_dir/../final.odb

# =============================================================================
# Netlists
# =============================================================================

# Cells without signal pins (fill) hold no devices, so they are left out
# of both netlists.
set used {}
foreach inst [[block] getInsts] {
    dict set used [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
dict for {name master} $used {
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        lappend physical $name
    }
}
puts "views: left out of the netlists: [lsort $physical]"
write_verilog -remove_cells $physical $views_dir/$top.v
write_verilog -include_pwr_gnd -remove_cells $physical $views_dir/$top.pg.v

# =============================================================================
# Pin order
# =============================================================================

set die [[block] getDieArea]
set rows {}
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[$shape xMin] <= [$die xMin]} {
                set edge west
                set key [expr {-[$shape yMin]}]
            } elseif {[$shape xMax] >= [$die xMax]} {
                set edge east
                set key [expr {-[$shape yMin]}]
            } elseif {[$shape yMin] <= [$die yMin]} {
                set edge south
                set key [$shape xMin]
            } else {
                set edge north
                set key [$shape xMin]
            }
            lappend rows [list $edge $key [$bterm getName] [string tolower [$bterm getIoType]] \
                [[$shape getTechLayer] getName] \
                [microns [expr {([$shape xMin] + [$shape xMax]) / 2}]] \
                [microns [expr {([$shape yMin] + [$shape yMax]) / 2}]] \
                [microns [expr {[$shape xMax] - [$shape xMin]}]] \
                [microns [expr {[$shape yMax] - [$shape yMin]}]]]
        }
    }
}

# West and east edges run north to south, the south edge west to east.
set channel [open $views_dir/${top}_pins.csv w]
puts $channel "edge,order,pin,direction,layer,x_um,y_um,width_um,height_um"
set count 0
foreach edge {west east south north} {
    set order 0
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row edge key name direction layer x y width height
        incr order
        puts $channel [format "%s,%d,%s,%s,%s,%.3f,%.3f,%.3f,%.3f" $edge $order $name $direction $layer $x $y $width $height]
        incr count
    }
    puts "views: $order pins on the $edge edge"
}
close $channel
if {$count == 0} {
    error "views: the DEF has no signal pins"
}
puts "views: $views_dir/${top}_pins.csv"

# =============================================================================
# Abstract
# =============================================================================

# The keep-out's routing blockages bind only the block's own router. They
# are removed before the abstract, because the chip places its ring
# oscillators there, and the database is not saved.
set box [keepout_box]
set removed 0
foreach obstruction [[block] getObstructions] {
    set shape [$obstruction getBBox]
    if {[overlaps $box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
puts "views: $removed keep-out blockages left out of the abstract"

write_abstract_lef -bloat_factor $views(lef_bloat) $views_dir/$top.lef
puts "views: $views_dir/$top.lef"
