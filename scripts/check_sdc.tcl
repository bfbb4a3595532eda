# -----------------------------------------------------------------------------
# check_sdc.tcl : hand-off SDC slack against the sign-off's
# -----------------------------------------------------------------------------
# tclsh scripts/check_sdc.tcl REPORT MODE CORNER SLACK [MODE CORNER SLACK ...],
# with FLOW_SETTINGS and FLOW_DEF set; REPORT is the sign-off's report.json
# and each SLACK a table that scripts/sdc_slack.tcl wrote

package require json

foreach name {FLOW_SETTINGS FLOW_DEF} {
    if {![info exists env($name)] || $env($name) eq ""} {
        error "check: $name is not set"
    }
}
if {[llength $argv] < 4 || ([llength $argv] - 1) % 3} {
    error "check: give REPORT and MODE CORNER SLACK triples"
}
source $env(FLOW_SETTINGS)/views.tcl
set percent $views(signoff_tolerance_pct)

proc read_text {path} {
    if {![file readable $path]} {
        error "check: cannot read $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

set report [lindex $argv 0]
set content [json::json2dict [read_text $report]]
set figures [dict get $content figures]

# The sign-off's figures count only if it read this layout
set inputs [dict get $content inputs]
if {![dict exists $inputs $env(FLOW_DEF)]} {
    error "check: $report names no input $env(FLOW_DEF)"
}
if {![file readable $env(FLOW_DEF)]} {
    error "check: cannot read $env(FLOW_DEF)"
}
set digest [lindex [exec sha256sum $env(FLOW_DEF)] 0]
if {[dict get $inputs $env(FLOW_DEF)] ne $digest} {
    error "check: $report was made from another $env(FLOW_DEF)"
}
puts "Sign-off figures from $report, made from $env(FLOW_DEF) ($digest)."

set failures 0
puts [format "%-12s %-8s %-6s %10s %10s %9s %9s  %s" mode corner check "sign-off" "hand-off" difference allowed result]
foreach {mode corner path} [lrange $argv 1 end] {
    if {![dict exists $views(corners) $corner]} {
        error "check: corner $corner is not one of [dict keys $views(corners)]"
    }
    set signoff_corner [dict get $views(corners) $corner cells]
    set measured {}
    foreach line [split [string trim [read_text $path]] \n] {
        lassign [split $line \t] check value
        if {$check ni {setup hold} || ![string is double -strict $value]} {
            error "check: cannot read '$line' in $path"
        }
        dict set measured $check $value
    }
    foreach check {setup hold} {
        set key ${check}_slack_${mode}_${signoff_corner}_ns
        if {![dict exists $figures $key]} {
            error "check: $report has no figure $key"
        }
        if {![dict exists $measured $check]} {
            error "check: $path has no $check slack"
        }
        set reference [dict get $figures $key]
        set value [dict get $measured $check]
        set difference [expr {$value - $reference}]
        set allowed [expr {abs($reference) * $percent / 100.0}]
        set ok [expr {abs($difference) <= $allowed}]
        if {!$ok} {
            incr failures
        }
        puts [format "%-12s %-8s %-6s %10.4f %10.4f %+9.4f %9.4f  %s" \
            $mode $corner $check $reference $value $difference $allowed [expr {$ok ? "PASS" : "FAIL"}]]
    }
}
if {$failures} {
    puts "check sdc  FAIL  $failures slacks differ from the sign-off's by more than $percent %"
    exit 1
}
puts "check sdc  PASS  every slack within $percent % of the sign-off's"
