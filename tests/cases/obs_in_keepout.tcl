# -----------------------------------------------------------------------------
# obs_in_keepout.tcl : block LEF with one obstruction in the keep-out
# -----------------------------------------------------------------------------
# tclsh tests/cases/obs_in_keepout.tcl, with VIEWS_LEF and FAULT_LEF set

foreach name {VIEWS_LEF FAULT_LEF} {
    if {![info exists env($name)] || $env($name) eq ""} {
        error "fault: $name is not set"
    }
}
set channel [open $env(VIEWS_LEF) r]
set text [read $channel]
close $channel

# A 4 um square of Metal3, 10 um in from the die's north-east corner
if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
    error "fault: no SIZE in $env(VIEWS_LEF)"
}
set x [expr {$width - 14.0}]
set y [expr {$height - 14.0}]
set shape [format "  OBS\n    LAYER Metal3 ;\n      RECT %.3f %.3f %.3f %.3f ;" $x $y [expr {$x + 4.0}] [expr {$y + 4.0}]]
if {![regsub {\n  OBS} $text "\n$shape" text]} {
    error "fault: no OBS in $env(VIEWS_LEF)"
}
set channel [open $env(FAULT_LEF) w]
puts -nonewline $channel $text
close $channel
