# -----------------------------------------------------------------------------
# report.tcl : placed timing at the slow corner
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
load_stage 6_placed
estimate_parasitics -placement

# =============================================================================
# Constraint coverage
# =============================================================================

# Every check but missing port delays, which are held to the list of ports
# that carry a delay bound instead.
check_setup -verbose -multiple_clock -no_clock -unconstrained_endpoints \
    -loops -generated_clocks -clock_gating > $stage_dir/check_setup.rpt
check_setup -verbose -no_input_delay -no_output_delay > $stage_dir/check_ports.rpt

proc read_report {path} {
    set channel [open $path r]
    set text [string trim [read $channel]]
    close $channel
    return $text
}

proc is_bounded {port} {
    foreach pattern $::timing(bounded_ports) {
        if {[string match $pattern $port]} {
            return 1
        }
    }
    return 0
}

# An endpoint that only bounded ports reach, such as the first scan flop of
# a chain in the main mode, carries that bound and passes.
set gaps {}
foreach line [split [read_report $stage_dir/check_setup.rpt] \n] {
    set item [string trim $line]
    if {$item eq "" || [string match Warning:* $item]} continue
    set starts [get_fanin -to [get_pins $item] -startpoints_only]
    set bounded [expr {[llength $starts] > 0}]
    foreach start $starts {
        if {![is_bounded [get_full_name $start]]} {
            set bounded 0
        }
    }
    if {!$bounded} {
        lappend gaps $item
    }
}
if {[llength $gaps]} {
    puts [read_report $stage_dir/check_setup.rpt]
    error "timing: check_setup found gaps in the constraints: [lrange $gaps 0 9]"
}
set undelayed {}
foreach line [split [read_report $stage_dir/check_ports.rpt] \n] {
    set port [string trim $line]
    if {$port eq "" || [string match Warning:* $port]} continue
    if {![is_bounded $port]} {
        lappend undelayed $port
    }
}
if {[llength $undelayed]} {
    error "timing: ports without delay or bound: $undelayed"
}
puts "timing: check_setup clean"

# =============================================================================
# Setup at the slow corner, func_aged
# =============================================================================

set instances [llength [[block] getInsts]]
set cell_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
puts [format "timing: %d placed instances, %.0f um2 of standard cells" $instances $cell_area]

set wns [worst_slack -max]
set tns [total_negative_slack -max]
set whs [worst_slack -min]
puts [format "timing: func_aged slow, placed: WNS %.3f ns, TNS %.3f ns, worst hold %.3f ns" $wns $tns $whs]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $stage_dir/timing.rpt.new
report_checks -path_delay max -group_path_count 200 -format end -digits 3 > $stage_dir/endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt

# =============================================================================
# SRAM read data to capture flops
# =============================================================================

# Worst read path of each macro, and the farthest capture flop from its pin
set lines {}
foreach master $sram_masters {
    foreach inst [get_cells -filter "ref_name == $master" *] {
        set name [get_full_name $inst]
        set pins [get_pins -of_objects $inst -filter "direction == output"]
        set farthest 0.0
        foreach pin $pins {
            set iterm [sta::sta_to_db_pin $pin]
            lassign [$iterm getAvgXY] found pin_x pin_y
            set net [$iterm getNet]
            if {!$found || $net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                lassign [[$load getInst] getLocation] x y
                set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
                set farthest [expr {max($farthest, $distance)}]
            }
        }
        set path [find_timing_paths -from $pins -path_delay max -group_path_count 1]
        if {[llength $path] == 0} {
            lappend lines [format "timing: %-34s untimed" $name]
            continue
        }
        set slack [get_property [lindex $path 0] slack]
        set endpoint [get_full_name [get_property [lindex $path 0] endpoint]]
        lappend lines [format "timing: %-34s slack %7.3f ns  farthest load %6.1f um  %s" \
            $name $slack $farthest $endpoint]
    }
}
set channel [open $stage_dir/sram_read.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
report_checks -path_delay max -through [get_pins -of_objects [get_cells -filter "ref_name == $floorplan(bank_master)" *] -filter "direction == output"] \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 >> $stage_dir/sram_read.rpt

if {$wns < $timing(wns_target)} {
    puts [format "timing: WNS %.3f ns misses the target of %.2f ns" $wns $timing(wns_target)]
}
file rename -force $stage_dir/timing.rpt.new $stage_dir/timing.rpt
