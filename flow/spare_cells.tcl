# -----------------------------------------------------------------------------
# spare_cells.tcl : spare-cell groups placed and fixed
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/spare.tcl
load_stage 3_scan

set db [ord::get_db]
set row_height [microns [dbu $floorplan(row_height)]]
set halo $floorplan(macro_halo)

# =============================================================================
# Group width
# =============================================================================

set width 0.0
foreach row {row0 row1} {
    set row_width 0.0
    foreach {suffix master_name} $spare($row) {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare: master $master_name is unknown"
        }
        set row_width [expr {$row_width + [microns [$master getWidth]]}]
    }
    set width [expr {max($width, $row_width)}]
}

# =============================================================================
# Rows and keep-off areas
# =============================================================================

set grid_input $stage_dir/spare_grid.in
set out [open $grid_input w]
foreach {name value} [list reach $spare(reach) margin $spare(margin) width $width row_height $row_height \
                          site $floorplan(site_width) sample_step $spare(sample_step) \
                          candidate_step $spare(candidate_step)] {
    puts $out "set $name $value"
}
foreach row [[block] getRows] {
    set box [$row getBBox]
    puts $out [format "row %.3f %.3f %.3f" [microns [$box yMin]] [microns [$box xMin]] [microns [$box xMax]]]
}

# Macros with their halo, and the rows in front of each macro's pin edge
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] yMin]] \
                  [microns [[$inst getBBox] xMax]] [microns [[$inst getBBox] yMax]]] x1 y1 x2 y2
    puts $out [format "keep_off %.3f %.3f %.3f %.3f" [expr {$x1 - $halo}] [expr {$y1 - $halo}] \
        [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
    set pin_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            set pin_y [expr {$pin_y + [microns $y]}]
            incr pins
        }
    }
    if {$pins == 0} {
        error "spare: [$inst getName] shows no signal pin"
    }
    set depth [expr {$halo + $spare(pin_edge_rows) * $row_height}]
    if {$pin_y / $pins < ($y1 + $y2) / 2} {
        puts $out [format "keep_off %.3f %.3f %.3f %.3f" [expr {$x1 - $halo}] [expr {$y1 - $depth}] [expr {$x2 + $halo}] $y1]
    } else {
        puts $out [format "keep_off %.3f %.3f %.3f %.3f" [expr {$x1 - $halo}] $y2 [expr {$x2 + $halo}] [expr {$y2 + $depth}]]
    }
}

# Placement blockages: the back-to-back gap and the keep-out
foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    puts $out [format "keep_off %.3f %.3f %.3f %.3f" [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
}
lassign [keepout_box] x1 y1 x2 y2
puts $out [format "keep_off %.3f %.3f %.3f %.3f" [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
close $out

# =============================================================================
# Grid
# =============================================================================

set grid_output $stage_dir/spare_grid.out
puts [exec python3 [file join $flow_dir .. scripts spare_grid.py] $grid_input $grid_output]

set groups {}
set channel [open $grid_output r]
while {[gets $channel line] >= 0} {
    lassign $line keyword number x y
    if {$keyword ne "group" || ![string is integer -strict $number]} {
        error "spare: unread line in $grid_output: $line"
    }
    lappend groups $number [dbu $x] [dbu $y]
}
close $channel
if {[llength $groups] == 0 || [llength $groups] / 3 > 99} {
    error "spare: [expr {[llength $groups] / 3}] groups do not fit two-digit names"
}

# =============================================================================
# Cells
# =============================================================================

proc row_orient {x y} {
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
            return [$row getOrient]
        }
    }
    error "spare: no row at ([microns $x] [microns $y])"
}

set enable_net [[[block] findBTerm $scan(enable_port)] getNet]
if {$enable_net eq "NULL"} {
    error "spare: port $scan(enable_port) has no net"
}
set cells 0
set ties 0
set area 0.0
set table [open [file dirname $stage_dir]/spare_groups.tsv w]
puts $table "group\tx_um\ty_um"
foreach {number x y} $groups {
    set group [format "%s%02d" $spare(prefix) $number]
    puts $table [format "%s\t%.3f\t%.3f" $group [microns $x] [microns $y]]
    foreach row {row0 row1} {
        set row_y [expr {$row eq "row0" ? $y : $y + [dbu $row_height]}]
        set orient [row_orient $x $row_y]
        set cursor $x
        set tied {}
        set tie_cells {}
        set kept {}
        foreach {suffix master_name} $spare($row) {
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create [block] $master ${group}_$suffix]
            $inst setOrient $orient
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus LOCKED
            set cursor [expr {$cursor + [$master getWidth]}]
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]

            # Spare flops stay free of dont_touch, because the tree builder
            # must connect their clock pins.
            if {$master_name eq $spare(tie_master)} {
                lappend kept $inst
                lappend tie_cells $inst
                incr ties
                continue
            }
            if {$master_name eq $spare(flop_master)} {
                [$inst findITerm SCE] connect $enable_net
                foreach pin $spare(flop_tied) {
                    lappend tied [$inst findITerm $pin]
                }
            } else {
                lappend kept $inst
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                        lappend tied [$inst findITerm [$mterm getName]]
                    }
                }
            }
            incr cells
        }

        # Each tie holds the next pins of its row, up to the fanout limit.
        if {[llength $tied] > [llength $tie_cells] * $spare(tie_fanout)} {
            error "spare: $group $row has [llength $tied] tied pins for [llength $tie_cells] ties"
        }
        set index 0
        foreach tie $tie_cells {
            set net [odb::dbNet_create [block] [string map {tie lo} [$tie getName]]]
            [$tie findITerm $spare(tie_pin)] connect $net
            foreach iterm [lrange $tied $index [expr {$index + $spare(tie_fanout) - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
            incr index $spare(tie_fanout)
        }
        foreach inst $kept {
            $inst setDoNotTouch 1
        }
    }
}
close $table
global_connect
check_supplies 0
puts [format "spare: %d groups, %d spare cells and %d ties, %.0f um2" [expr {[llength $groups] / 3}] $cells $ties $area]

source_hook spare_cells
save_stage 3a_spare
