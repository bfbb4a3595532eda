# -----------------------------------------------------------------------------
# spare_report.tcl : dont_touch marks of the spare cells
# -----------------------------------------------------------------------------

foreach name {FLOW_ODB FLOW_SPARE_REPORT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        error "spare: $name is not set"
    }
}
read_db $env(FLOW_ODB)

set out [open $env(FLOW_SPARE_REPORT) w]
puts $out "instance\tmaster\tdont_touch"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    puts $out "[$inst getName]\t[[$inst getMaster] getName]\t[$inst isDoNotTouch]"
    incr count
}
close $out
if {$count == 0} {
    error "spare: no spare cell in $env(FLOW_ODB)"
}
puts "spare: dont_touch marks of $count spare cells in $env(FLOW_SPARE_REPORT)"
