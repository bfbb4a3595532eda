# -----------------------------------------------------------------------------
# views_timing.tcl : one timing model, report or mode SDC, one corner
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/views.tcl
set views_dir [flow_env FLOW_VIEWS_DIR]
set corner    [flow_env FLOW_VIEWS_CORNER]
set output    [flow_env FLOW_VIEWS_OUTPUT]

# =============================================================================
# One corner
# =============================================================================

# A session holds a single corner, because with several loaded the fast
# model takes the slow clock-to-output delays.
if {![dict exists $views(corners) $corner]} {
    error "views: corner $corner is not one of [dict keys $views(corners)]"
}
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $views(corners) $corner cells].lib]
foreach master $sram_masters {
    lappend libraries $kit/sg13g2_sram/lib/${master}_[dict get $views(corners) $corner macros].lib
}
foreach library $libraries {
    if {![file readable $library]} {
        error "views: cannot read $library"
    }
    read_liberty $library
}

read_db $stage_dir/../final.odb
read_spef $views_dir/${top}_$corner.spef

set ::clock_tree_built 1
read_constraints $mode_sdc
set_propagated_clock [all_clocks]

puts [format "views: %s at %s: setup WNS %.3f ns, hold WNS %.3f ns" \
    [file tail $mode_sdc] $corner [worst_slack -max] [worst_slack -min]]

# =============================================================================
# Output
# =============================================================================

set name [file rootname [file tail $output]]
switch -- [file extension $output] {
    .sdc {
        write_sdc -digits 6 $output
    }
    .lib {
        write_timing_model -library_name $name -cell_name $top $output.new

        # The writer gives the cells' area, and the chip needs the outline's.
        set die [[block] getDieArea]
        set area [format %.3f [expr {[microns [$die dx]] * [microns [$die dy]]}]]
        set channel [open $output.new r]
        set text [read $channel]
        close $channel
        if {![regsub -line {^(\s*area\s*:\s*)[0-9.eE+-]+\s*;} $text "\\1$area;" text]} {
            error "views: no area in $output.new"
        }
        set channel [open $output w]
        puts -nonewline $channel $text
        close $channel
        file delete $output.new
    }
    .rpt {
        report_worst_slack -max -digits 3 > $output
        report_worst_slack -min -digits 3 >> $output
        report_tns -digits 3 >> $output
        report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap input_pins fanout} -digits 3 >> $output
        report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap input_pins fanout} -digits 3 >> $output
        report_check_types -max_slew -max_capacitance -max_fanout -violators >> $output
    }
    default {
        error "views: $output is none of .sdc, .lib and .rpt"
    }
}
puts "views: $output"
