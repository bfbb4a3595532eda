# -----------------------------------------------------------------------------
# place_global.tcl : timing-driven global placement
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
load_stage 3_scan

set_dont_use $place(dont_use)

# =============================================================================
# Capture flops at the macro pins
# =============================================================================

# The SRAM read path leaves no time for wire, so each flop that takes an
# A_DOUT bit straight into D goes into the two rows in front of the pins,
# in pin order, alternating between the rows. They stay firm until the
# detailed placement, so that placement and its repairs build around them.
set scan_masters [dict values $scan(swap)]
set row_height [dbu $floorplan(row_height)]
set halo [dbu $floorplan(macro_halo)]
set core_ly [[[block] getCoreArea] yMin]
set moved 0
set skipped 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set box [$inst getBBox]
    set facing_south [expr {[$inst getOrient] eq "R0"}]
    set captures {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
        set load [lindex $loads 0]
        if {[llength $loads] != 1 || [[$load getInst] getMaster] eq "NULL" ||
            [[[$load getInst] getMaster] getName] ni $scan_masters || [[$load getMTerm] getName] ne "D"} {
            incr skipped
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        lappend captures [list $pin_x [$load getInst]]
    }
    if {$facing_south} {
        set first_row [expr {$core_ly + (([$box yMin] - $halo - $core_ly) / $row_height - 1) * $row_height}]
        set step [expr {-$row_height}]
    } else {
        set first_row [expr {$core_ly + (([$box yMax] + $halo - $core_ly + $row_height - 1) / $row_height) * $row_height}]
        set step $row_height
    }
    set cursor(0) 0
    set cursor(1) 0
    set index 0
    foreach capture [lsort -integer -index 0 $captures] {
        lassign $capture pin_x flop
        set lane [expr {$index % 2}]
        set y [expr {$first_row + $lane * $step}]
        set width [[$flop getMaster] getWidth]
        set site [dbu $floorplan(site_width)]
        set x [expr {(($pin_x - $width / 2) / $site) * $site}]
        set x [expr {max($x, $cursor($lane))}]
        set cursor($lane) [expr {$x + $width}]
        set orient R0
        foreach row [[block] getRows] {
            set row_box [$row getBBox]
            if {[$row_box yMin] == $y && [$row_box xMin] <= $x && [$row_box xMax] >= $x + $width} {
                set orient [$row getOrient]
            }
        }
        $flop setOrient $orient
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        incr moved
        incr index
    }
}
puts "place: $moved capture flops set at their macro pins, $skipped macro outputs without a lone capture flop"

source_hook place_global_pre
global_placement -timing_driven -density $place(density)

# Test control trees, planned ahead of the repair that buffers their taps
source $flow_dir/enable_tree.tcl
estimate_parasitics -placement
repair_design

report_worst_slack -max -digits 3
report_tns -digits 3
source_hook place_global
save_stage 4_global
