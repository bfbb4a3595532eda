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
set libraries [list [flow_env FLOW_HOME]/$views(cell_liberty)/sg13g2_stdcell_[dict get $views(corners) $corner cells].lib]
foreach master $sram_masters {
    lappend libraries [flow_env PDK_ROOT]/$views(macro_liberty)/${master}_[dict get $views(corners) $corner macros].lib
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
# Model tables
# =============================================================================

# Earliest and latest latency at the register and macro clock pins, as
# {clock,edge,min|max value}
proc clock_latencies {} {
    with_output_to_variable text [list report_clock_latency -include_internal_latency -digits 6]
    set found {}
    foreach clock [all_clocks] {
        set clock [get_name $clock]
        set at [string first "Clock $clock" $text]
        if {$at < 0} {
            error "views: no latency reported for $clock"
        }
        set rest [string range $text $at end]
        foreach {edge heading} {rise {rise -> rise} fall {fall -> fall}} {
            set start [string first $heading $rest]
            if {$start < 0 || ![regexp -start $start {\n-+\n\s*(\S+)\s+(\S+)\s+latency\n} $rest -> early late]
                || ![string is double -strict $early] || ![string is double -strict $late]} {
                error "views: cannot read the $heading latency of $clock"
            }
            dict set found $clock,$edge,min $early
            dict set found $clock,$edge,max $late
        }
    }
    return $found
}

# Earliest and latest arrival at each output, per launching clock edge and
# output edge, as {port,clock,launch,edge,min|max value}
proc output_arrivals {} {
    set found {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        with_output_to_variable text [list report_arrival -digits 6 $port]
        foreach line [split $text \n] {
            if {[string trim $line] eq ""} continue
            if {![regexp {^\((\S+) ([\^v])\)((?: [rf] \S+:\S+)+)\s*$} $line -> clock launch pairs]} {
                error "views: cannot read '$line' for $name"
            }
            set launch [expr {$launch eq "^" ? "rise" : "fall"}]
            foreach {mark times} [string trim $pairs] {
                lassign [split $times :] early late
                set edge [expr {$mark eq "r" ? "rise" : "fall"}]
                dict set found $name,$clock,$launch,$edge,min $early
                dict set found $name,$clock,$launch,$edge,max $late
            }
        }
    }
    return $found
}

# Scales the delay tables of the model text. Clock tree tables of a clock
# pin take the factor that brings their zero-slew entry, the slew at the
# ports here, to the session's derated latency. Clock-to-output tables
# take the ratio of the derated to the plain arrival at their port. A
# group with an sdf_cond holds the early (min) values.
proc derate_model {text latencies derated plain} {
    set starts {}
    foreach {match name first} [regexp -all -inline {lu_table_template\s*\(\s*(\S+?)\s*\)\s*\{[^\}]*?index_1\s*\(\s*"\s*([-0-9.eE+]+)} $text] {
        dict set starts $name $first
    }
    set lines {}
    set pin ""
    set type ""
    set related ""
    set early 0
    set target ""
    set factor ""
    set counts {tree 0 output 0}
    foreach line [split $text \n] {
        if {$target ne "" || $factor ne ""} {
            # Inside the values of a table that is scaled
            if {![regexp {^(\s*(?:values\s*\()?\s*")([^"]*)("\s*(?:,\s*\\|\)\s*;)\s*)$} $line -> head numbers tail]} {
                error "views: cannot read the values of $pin: $line"
            }
            set values [split $numbers ,]
            if {$target ne ""} {
                if {[lindex $values 0] <= 0} {
                    error "views: clock tree delay of $pin is [lindex $values 0]"
                }
                set factor [expr {$target / [lindex $values 0]}]
                set target ""
            }
            set line $head[join [lmap value $values {format %.5f [expr {$value * $factor}]}] ,]$tail
            if {[string match *\;* $tail]} {
                set factor ""
            }
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
            set type ""
        } elseif {[regexp {^\s*timing\s*\(} $line]} {
            set type ""
            set related ""
            set early 0
        } elseif {[regexp {^\s*timing_type\s*:\s*(\S+?)\s*;} $line -> type]} {
        } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";\s]+)"?\s*;} $line -> related]} {
        } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
            set early 1
        } elseif {[regexp {^\s*cell_(rise|fall)\s*\(\s*(\S+?)\s*\)} $line -> edge table]} {
            if {$type in {min_clock_tree_path max_clock_tree_path}} {
                set bound [expr {$type eq "min_clock_tree_path" ? "min" : "max"}]
                if {![dict exists $starts $table] || [dict get $starts $table] != 0} {
                    error "views: clock tree table of $pin does not start at zero slew"
                }
                if {![dict exists $latencies $pin,$edge,$bound]} {
                    error "views: no latency of $pin for its clock tree table"
                }
                set target [dict get $latencies $pin,$edge,$bound]
                dict incr counts tree
            } elseif {$type in {rising_edge falling_edge}} {
                set launch [expr {$type eq "rising_edge" ? "rise" : "fall"}]
                set key $pin,$related,$launch,$edge,[expr {$early ? "min" : "max"}]
                if {![dict exists $derated $key] || ![dict exists $plain $key]} {
                    error "views: no arrival at $pin for its $type table"
                }
                set factor [expr {[dict get $derated $key] / [dict get $plain $key]}]
                dict incr counts output
            }
        }
        lappend lines $line
    }
    return [list [join $lines \n] $counts]
}

# Slew limit of each clock pin lowered from the data limit to the clock
# limit of the grade, keeping the writer's allowance for the wire behind
# the pin
proc clock_pin_limits {text data_limit clock_limit} {
    set lines {}
    set clock 0
    set count 0
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\s*\(} $line]} {
            set clock 0
        } elseif {[regexp {^\s*clock\s*:\s*true\s*;} $line]} {
            set clock 1
        } elseif {$clock && [regexp {^(\s*max_transition\s*:\s*)([0-9.eE+-]+)(\s*;\s*)$} $line -> head value tail]} {
            if {$value > $data_limit} {
                error "views: clock pin limit $value above the data limit $data_limit"
            }
            set line $head[format %.5f [expr {$value - ($data_limit - $clock_limit)}]]$tail
            incr count
        }
        lappend lines $line
    }
    return [list [join $lines \n] $count]
}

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
        set channel [open $output.new r]
        set text [read $channel]
        close $channel
        file delete $output.new

        # The writer gives the cells' area, and the chip needs the outline's.
        set die [[block] getDieArea]
        set area [format %.3f [expr {[microns [$die dx]] * [microns [$die dy]]}]]
        if {![regsub -line {^(\s*area\s*:\s*)[0-9.eE+-]+\s*;} $text "\\1$area;" text]} {
            error "views: no area in the model of $output"
        }

        # The port checks carry the derates, but the clock tree paths and
        # the clock-to-output arcs are written without them, so their
        # tables are scaled here from this session's derated timing.
        set latencies [clock_latencies]
        set derated [output_arrivals]
        unset_timing_derate
        set plain [output_arrivals]
        lassign [derate_model $text $latencies $derated $plain] text counts
        set wanted_tree [expr {4 * [llength [all_clocks]]}]
        if {[dict get $counts tree] != $wanted_tree || [dict get $counts output] == 0} {
            error "views: [dict get $counts tree] clock tree tables derated, wanted $wanted_tree,\
                and [dict get $counts output] clock-to-output tables"
        }
        puts "views: derated [dict get $counts tree] clock tree and [dict get $counts output] clock-to-output tables"

        # The writer gives every pin the design's data slew limit, so the
        # clock pins get the grade's clock limit here.
        source $flow_dir/settings/grade.tcl
        lassign [clock_pin_limits $text $grade(max_transition_data) $grade(max_transition_clock)] text count
        if {$count != [llength [all_clocks]]} {
            error "views: $count clock pin limits set, wanted [llength [all_clocks]]"
        }

        set channel [open $output w]
        puts -nonewline $channel $text
        close $channel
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
