# -----------------------------------------------------------------------------
# spare_clock.tcl : spare flops onto free-running clocks and resets
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/spare.tcl
load_stage 4_global

set_dont_use $place(dont_use)
set reach [dbu $spare(reach)]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

# =============================================================================
# Spare flops by group
# =============================================================================

set flops {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[string match $spare(prefix)* $name] && [[$inst getMaster] getName] eq $spare(flop_master)} {
        lappend flops $inst
    }
}
if {[llength $flops] == 0} {
    error "spare: no spare flop"
}

# Group centres from every cell of the group
set boxes {}
foreach inst [[block] getInsts] {
    if {![regexp "^($spare(prefix)\\d+)_" [$inst getName] - group]} continue
    set box [$inst getBBox]
    if {[dict exists $boxes $group]} {
        lassign [dict get $boxes $group] x1 y1 x2 y2
        dict set boxes $group [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
            [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    } else {
        dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# =============================================================================
# Domains
# =============================================================================

# dff0 of a group within reach of a placed sns_clk register goes on
# sns_clk. The registers have their places from global placement.
set sns_registers {}
foreach cell [all_registers -clock $spare(sns_clock) -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match $spare(prefix)* [$inst getName]]} {
        lappend sns_registers [centre $inst]
    }
}
if {[llength $sns_registers] == 0} {
    error "spare: no register on $spare(sns_clock)"
}
set sns_groups {}
dict for {group box} $boxes {
    lassign $box x1 y1 x2 y2
    set cx [expr {($x1 + $x2) / 2}]
    set cy [expr {($y1 + $y2) / 2}]
    foreach position $sns_registers {
        lassign $position x y
        if {abs($x - $cx) + abs($y - $cy) <= $reach} {
            lappend sns_groups $group
            break
        }
    }
}

# =============================================================================
# Clock and reset nets
# =============================================================================

# The domain reset is the source that most of the domain's free-running
# registers share, past any buffers. A source at a port is the raw reset
# of a synchronizer and is never taken.
proc reset_source {net} {
    while 1 {
        if {[llength [$net getBTerms]]} {
            return ""
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_buffer $driver]} {
            return $driver
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "" || $input eq "NULL"} {
            return ""
        }
        set net $input
    }
}

foreach clock [list $spare(pix_clock) $spare(sns_clock)] {
    set clock_net($clock) [[[block] findBTerm $clock] getNet]
    if {$clock_net($clock) eq "NULL"} {
        error "spare: port $clock has no net"
    }
    set sources {}
    set leaves {}
    foreach iterm [$clock_net($clock) getITerms] {
        set inst [$iterm getInst]
        set reset [$inst findITerm RESET_B]
        if {$reset eq "NULL" || [$reset getNet] eq "NULL" || [string match $spare(prefix)* [$inst getName]]} continue
        set source [reset_source [$reset getNet]]
        if {$source eq ""} continue
        dict incr sources [$source getName]
        lappend leaves [list $source [$reset getNet] [centre $inst]]
    }
    if {[dict size $sources] == 0} {
        error "spare: no free-running register of $clock with a synchronized reset"
    }
    set best [lindex [lsort -integer -decreasing -stride 2 -index 1 $sources] 0]
    set reset_leaves($clock) {}
    foreach leaf $leaves {
        lassign $leaf source net position
        if {[$source getName] eq $best} {
            lappend reset_leaves($clock) [list $net $position]
        }
    }
    puts "spare: $clock resets come from $best, [dict get $sources $best] free-running registers on [llength [lsort -unique [lmap leaf $reset_leaves($clock) {lindex $leaf 0}]]] nets"
}

# =============================================================================
# Connection
# =============================================================================

set table [open [file dirname $stage_dir]/spare_clocks.tsv w]
puts $table "instance\tclock"
set counts {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
    regexp "^($spare(prefix)\\d+)_(\\w+)$" [$inst getName] - group suffix
    set clock $spare(pix_clock)
    if {$suffix eq $spare(sns_flop) && $group in $sns_groups} {
        set clock $spare(sns_clock)
    }
    [$inst findITerm CLK] connect $clock_net($clock)

    # The reset net of the nearest free-running register of the domain
    lassign [centre $inst] x y
    set nearest ""
    set distance 0
    foreach leaf $reset_leaves($clock) {
        lassign $leaf net position
        lassign $position lx ly
        set d [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$nearest eq "" || $d < $distance} {
            set nearest $net
            set distance $d
        }
    }
    [$inst findITerm RESET_B] connect $nearest
    puts $table "[$inst getName]\t$clock"
    dict incr counts $clock
}
close $table
puts "spare: clocks of [llength $flops] spare flops: $counts; [llength $sns_groups] groups within reach of $spare(sns_clock) registers"

# The reset leaves that took a spare flop may be over the fanout limit.
estimate_parasitics -placement
repair_design

source_hook spare_clock
save_stage 4a_spare_clock
