# -----------------------------------------------------------------------------
# sdc_slack.tcl : worst slack of the hand-off netlist, SPEF and SDC
# -----------------------------------------------------------------------------
# openroad -no_init -exit scripts/sdc_slack.tcl, from the project root, with
# FLOW_SETTINGS, SLACK_CORNER, SLACK_NETLIST, SLACK_SPEF, SLACK_SDC and
# SLACK_OUT set

source [file join [file dirname [info script]] corner_views.tcl]
foreach name {SLACK_CORNER SLACK_NETLIST SLACK_SPEF SLACK_SDC SLACK_OUT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        error "slack: $name is not set"
    }
}
foreach file [list $env(SLACK_NETLIST) $env(SLACK_SPEF) $env(SLACK_SDC)] {
    if {![file readable $file]} {
        error "slack: cannot read $file"
    }
}

# The SDC must stand alone: it sources nothing, and it carries the grade's
# derates and transition limits itself.
set channel [open $env(SLACK_SDC) r]
set text [read $channel]
close $channel
foreach {pattern wanted} {
    {^\s*source\s}                       0
    {^\s*set_timing_derate\s}            1
    {^\s*set_max_transition\s}           1
    {^\s*set_max_transition\s.*-clock_path} 1
} {
    set found [llength [regexp -all -line -inline $pattern $text]]
    if {($wanted && !$found) || (!$wanted && $found)} {
        error "slack: $env(SLACK_SDC) has $found lines matching $pattern"
    }
}

read_corner_views $env(SLACK_CORNER)
read_verilog $env(SLACK_NETLIST)
link_design kasane_rpu
read_spef $env(SLACK_SPEF)
read_sdc $env(SLACK_SDC)

set setup [worst_slack -max]
set hold  [worst_slack -min]
set channel [open $env(SLACK_OUT) w]
puts $channel [format "setup\t%.4f\nhold\t%.4f" $setup $hold]
close $channel
puts [format "slack: %s at %s: setup %.4f ns, hold %.4f ns" [file tail $env(SLACK_SDC)] $env(SLACK_CORNER) $setup $hold]
