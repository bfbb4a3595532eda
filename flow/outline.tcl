# -----------------------------------------------------------------------------
# outline.tcl : core outline from the synthesized area
# -----------------------------------------------------------------------------
# Usage: tclsh flow/outline.tcl COUNTS OUTLINE_SETTINGS OUT_FILE

lassign $argv counts_file outline_file out_file
if {$out_file eq ""} {
    puts stderr "usage: tclsh flow/outline.tcl COUNTS OUTLINE_SETTINGS OUT_FILE"
    exit 2
}
source [file join [file dirname [info script]] settings floorplan.tcl]
source $outline_file

set channel [open $counts_file r]
while {[gets $channel line] >= 0} {
    if {[llength $line] == 2} {
        set counts([lindex $line 0]) [lindex $line 1]
    }
}
close $channel
foreach key {area_cells_um2 area_macros_um2} {
    if {![info exists counts($key)]} {
        puts stderr "outline: $key is missing from $counts_file"
        exit 1
    }
}

# =============================================================================
# Arithmetic
# =============================================================================

set site $floorplan(site_width)
set row $floorplan(row_height)
set cells $counts(area_cells_um2)
set macros $counts(area_macros_um2)
set needed [expr {($cells + $macros) / $floorplan(utilization)}]
set ideal_height [expr {sqrt($needed / $floorplan(aspect))}]

# Whole rows, rounded up, then the width nearest the aspect on whole sites
set rows [expr {int(ceil($ideal_height / $row - 1e-9))}]
set height [expr {$rows * $row}]
set sites [expr {int(round($floorplan(aspect) * $height / $site))}]
set width [expr {$sites * $site}]
set utilization [expr {100.0 * ($cells + $macros) / ($width * $height)}]

set lines {}
lappend lines [format "standard cells        %12.2f um2" $cells]
lappend lines [format "macros                %12.2f um2" $macros]
lappend lines [format "core at %.0f %%         %12.2f um2 = (%.2f + %.2f) / %.2f" \
    [expr {100 * $floorplan(utilization)}] $needed $cells $macros $floorplan(utilization)]
lappend lines [format "height at %.1f:1       %12.2f um  = sqrt(%.2f / %.1f)" \
    $floorplan(aspect) $ideal_height $needed $floorplan(aspect)]
lappend lines [format "rows                  %12d     = ceil(%.2f / %.2f)" $rows $ideal_height $row]
lappend lines [format "core height           %12.2f um" $height]
lappend lines [format "sites                 %12d     = round(%.1f x %.2f / %.2f)" \
    $sites $floorplan(aspect) $height $site]
lappend lines [format "core width            %12.2f um" $width]
lappend lines [format "starting utilization  %12.2f %%" $utilization]
lappend lines [format "keep-out side         %12.2f um  = %.2f x %.2f" \
    [expr {$floorplan(keepout_share) * $height}] $floorplan(keepout_share) $height]

set channel [open $out_file w]
puts $channel [join $lines \n]
puts $channel [format "set outline(core_width)        %.2f" $width]
puts $channel [format "set outline(core_height)       %.2f" $height]
puts $channel [format "set outline(cell_area)         %.2f" $cells]
close $channel
puts [join $lines \n]

# =============================================================================
# Frozen outline
# =============================================================================

set same [expr {abs($outline(core_width) - $width) < 0.001 && abs($outline(core_height) - $height) < 0.001}]
if {$outline(frozen)} {
    set frozen_utilization [expr {100.0 * ($cells + $macros) / ($outline(core_width) * $outline(core_height))}]
    set target [expr {100.0 * $floorplan(utilization)}]
    puts [format "frozen outline        %.2f x %.2f um, utilization %.2f %% against %.0f %%" \
        $outline(core_width) $outline(core_height) $frozen_utilization $target]
    if {abs($frozen_utilization - $target) > $outline(tolerance)} {
        puts stderr [format "outline: the frozen outline starts at %.2f %%, more than %.1f points from %.0f %%" \
            $frozen_utilization $outline(tolerance) $target]
        exit 1
    }
} elseif {!$same} {
    puts stderr "outline: $outline_file holds [format %.2f $outline(core_width)] x [format %.2f $outline(core_height)] um,"
    puts stderr "outline: the netlist asks for [format %.2f $width] x [format %.2f $height] um; copy the set lines of $out_file there"
    exit 1
}
