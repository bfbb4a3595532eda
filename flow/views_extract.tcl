# -----------------------------------------------------------------------------
# views_extract.tcl : parasitics and pin order from the final DEF
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/views.tcl
set views_dir [flow_env FLOW_VIEWS_DIR]
file mkdir $views_dir

read_physical
read_def $stage_dir/../final.def

# =============================================================================
# Extraction
# =============================================================================

set rules [flow_env PDK_ROOT]/$views(rcx_rules)
if {![file readable $rules]} {
    error "views: cannot read $rules"
}
foreach {name ohms} $views(cut_ohms) {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
        error "views: $name is no cut layer of the technology"
    }
    $layer setResistance $ohms
}

# The kit's rules hold one model, so every corner gets the same extraction
# under its own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
foreach corner [dict keys $views(corners)] {
    write_spef $views_dir/${top}_$corner.spef
    puts "views: $views_dir/${top}_$corner.spef"
}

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
