# -----------------------------------------------------------------------------
# check_models.tcl : timing model arcs against flat timing
# -----------------------------------------------------------------------------
# tclsh scripts/check_models.tcl LABEL FLAT MODEL [LABEL FLAT MODEL ...], with
# FLOW_SETTINGS set, from the project root; FLAT and MODEL are tables that
# scripts/model_arcs.tcl wrote

if {![info exists env(FLOW_SETTINGS)] || $env(FLOW_SETTINGS) eq ""} {
    error "check: FLOW_SETTINGS is not set"
}
if {[llength $argv] == 0 || [llength $argv] % 3} {
    error "check: give LABEL FLAT MODEL triples"
}
source $env(FLOW_SETTINGS)/views.tcl
set percent $views(model_tolerance_pct)
set floor   $views(model_tolerance_ns)
set pessimism {}
foreach {kind port bound} $views(model_pessimism) {
    dict set pessimism "$kind $port" $bound
}

proc read_arcs {path} {
    if {![file readable $path]} {
        error "check: cannot read $path"
    }
    set channel [open $path r]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $lines 0] ne "kind\tport\tclock\tedge\tbound\tvalue"} {
        error "check: $path has no arc table header"
    }
    set arcs {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            error "check: cannot read '$line' in $path"
        }
        set key [join [lrange $fields 0 4] " "]
        if {[dict exists $arcs $key]} {
            error "check: $key twice in $path"
        }
        dict set arcs $key [lindex $fields 5]
    }
    if {[dict size $arcs] == 0} {
        error "check: no arcs in $path"
    }
    return $arcs
}

# =============================================================================
# Comparison
# =============================================================================

set failures 0
set pessimistic 0
set listed_details {}
set kinds {setup hold output insertion}
puts [format "%-20s %6s %9s %9s %9s %9s %5s %5s %5s  %s" \
    run arcs "setup" "hold" "output" "insertion" over flat model result]
puts [format "%-20s %6s %9s %9s %9s %9s %5s %5s %5s" "" "" "ns" "ns" "ns" "ns" "" only only]
set details {}
foreach {label flat_path model_path} $argv {
    set flat  [read_arcs $flat_path]
    set model [read_arcs $model_path]
    set worst {}
    foreach kind $kinds {
        dict set worst $kind 0.0
    }
    set over 0
    set flat_only 0
    set model_only 0
    dict for {key value} $flat {
        if {![dict exists $model $key]} {
            incr flat_only
            lappend details "$label  $key  flat $value  model none"
            continue
        }
        set other [dict get $model $key]
        set difference [expr {$other - $value}]
        set allowed [expr {max($floor, abs($value) * $percent / 100.0)}]
        set kind [lindex $key 0]
        if {$kind ni $kinds} {
            error "check: unknown arc kind $kind in $flat_path"
        }
        if {abs($difference) > abs([dict get $worst $kind])} {
            dict set worst $kind $difference
        }
        set listed "[lindex $key 0] [lindex $key 1]"
        if {abs($difference) > $allowed && $difference > 0 && [dict exists $pessimism $listed]
            && $difference <= [dict get $pessimism $listed]} {
            incr pessimistic
            lappend listed_details [format "%s  %s  flat %.4f  model %.4f  difference %+.4f  listed bound %.4f" \
                $label $key $value $other $difference [dict get $pessimism $listed]]
        } elseif {abs($difference) > $allowed} {
            incr over
            lappend details [format "%s  %s  flat %.4f  model %.4f  difference %+.4f  allowed %.4f" \
                $label $key $value $other $difference $allowed]
        }
    }
    dict for {key value} $model {
        if {![dict exists $flat $key]} {
            incr model_only
            lappend details "$label  $key  flat none  model $value"
        }
    }
    set ok [expr {$over == 0 && $flat_only == 0 && $model_only == 0}]
    if {!$ok} {
        incr failures
    }
    puts [format "%-20s %6d %+9.4f %+9.4f %+9.4f %+9.4f %5d %5d %5d  %s" \
        $label [dict size $flat] {*}[lmap kind $kinds {dict get $worst $kind}] \
        $over $flat_only $model_only [expr {$ok ? "PASS" : "FAIL"}]]
}
puts "Columns give the largest model minus flat difference of each kind;\
    an arc may differ by ${floor} ns or ${percent} %, whichever is larger."
if {[llength $details]} {
    puts "Arcs out of tolerance or on one side only ([llength $details]):"
    foreach line [lrange $details 0 39] {
        puts "  $line"
    }
}

if {$pessimistic} {
    puts "Arcs more pessimistic than flat timing within their listed bound ($pessimistic):"
    foreach line [lrange $listed_details 0 39] {
        puts "  $line"
    }
}

if {$failures} {
    puts "check models  FAIL  $failures of [expr {[llength $argv] / 3}] models differ from flat timing"
    exit 1
}
puts "check models  PASS  [expr {[llength $argv] / 3}] models match flat timing, $pessimistic arcs pessimistic within their listed bound"
