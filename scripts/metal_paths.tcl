# -----------------------------------------------------------------------------
# metal_paths.tcl : slack through the nets of a metal-only change
# -----------------------------------------------------------------------------
# openroad -no_init -exit scripts/metal_paths.tcl, from the project root,
# with FLOW_SETTINGS, PATHS_CORNER, PATHS_NETLIST, PATHS_SPEF, PATHS_SDC,
# PATHS_NETS (a file of net names) and PATHS_OUT set

source [file join [file dirname [info script]] corner_views.tcl]
foreach name {PATHS_CORNER PATHS_NETLIST PATHS_SPEF PATHS_SDC PATHS_NETS PATHS_OUT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        error "paths: $name is not set"
    }
}

read_corner_views $env(PATHS_CORNER)
read_verilog $env(PATHS_NETLIST)
link_design kasane_rpu
read_spef $env(PATHS_SPEF)
read_sdc $env(PATHS_SDC)

# A net that the netlist lacks is written as absent, and one without a
# timed path through it as untimed, so neither reads as a slack.
set channel [open $env(PATHS_NETS) r]
set names [split [string trim [read $channel]] \n]
close $channel
set out [open $env(PATHS_OUT) w]
foreach name $names {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $net] != 1} {
        puts $out "$name\tabsent\tabsent\t-"
        continue
    }
    set values {}
    set endpoint -
    foreach delay {max min} {
        set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1]
        if {[llength $paths] == 0} {
            lappend values untimed
            continue
        }
        set path [lindex $paths 0]
        lappend values [format %.4f [get_property $path slack]]
        if {$delay eq "max"} {
            set endpoint [get_full_name [get_property $path endpoint]]
        }
    }
    puts $out "$name\t[join $values \t]\t$endpoint"
}
close $out
puts "paths: [llength $names] nets of [file tail $env(PATHS_SDC)] at $env(PATHS_CORNER) in $env(PATHS_OUT)"
