# -----------------------------------------------------------------------------
# eco_paths.tcl : slack at the endpoints that an ECO touched
# -----------------------------------------------------------------------------
# openroad -no_init -exit scripts/eco_paths.tcl, from the project root, with
# FLOW_SETTINGS, PATHS_CORNER, PATHS_NETLIST, PATHS_SPEF, PATHS_SDC,
# PATHS_PINS (a file of INSTANCE/PIN lines) and PATHS_OUT set

source [file join [file dirname [info script]] corner_views.tcl]
foreach name {PATHS_CORNER PATHS_NETLIST PATHS_SPEF PATHS_SDC PATHS_PINS PATHS_OUT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        error "paths: $name is not set"
    }
}

read_corner_views $env(PATHS_CORNER)
read_verilog $env(PATHS_NETLIST)
link_design kasane_rpu
read_spef $env(PATHS_SPEF)
read_sdc $env(PATHS_SDC)

# An endpoint that the netlist lacks is written as absent, and one
# without a timed path as untimed, so neither reads as a slack.
set channel [open $env(PATHS_PINS) r]
set names [split [string trim [read $channel]] \n]
close $channel
set out [open $env(PATHS_OUT) w]
foreach name $names {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
        puts $out "$name\tabsent\tabsent"
        continue
    }
    set values {}
    foreach property {slack_max slack_min} {
        set slack [get_property $pin $property]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
            lappend values untimed
        } else {
            lappend values [format %.4f $slack]
        }
    }
    puts $out "$name\t[join $values \t]"
}
close $out
puts "paths: [llength $names] endpoints of [file tail $env(PATHS_SDC)] at $env(PATHS_CORNER) in $env(PATHS_OUT)"
