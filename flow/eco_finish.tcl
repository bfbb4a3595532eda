# -----------------------------------------------------------------------------
# eco_finish.tcl : fill and checks of an ECO layout after the splice
# -----------------------------------------------------------------------------
# Reads the DEF in which scripts/def_splice.py put the routes of
# flow/eco_route.tcl, places the fill and checks the whole layout: router
# rules with the fill, antennas, supplies and the trunk nets.

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/grade.tcl
source $flow_dir/settings/grid.tcl

read_timing
read_physical
read_def [flow_env FLOW_ECO_FROM]
set eco_to [flow_env FLOW_ECO_TO]

# A DEF holds no supply rules: those of flow/grid.tcl are set again, for
# the fill here and for the cells of later repair rounds.
foreach pattern $grid(power_pins) {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern $pattern -power
}
foreach pattern $grid(ground_pins) {
    add_global_connection -net VSS -inst_pattern .* -pin_pattern $pattern -ground
}

# The ECO held every trunk wire, so none may have left its layers or rule.
source $flow_dir/trunk_wire.tcl
set stray [llength [stray_trunk_nets]]
puts "eco_finish: $stray trunk nets off the trunk layers or the rule"
if {$stray > 0} {
    error "eco_finish: $stray trunk nets off the trunk layers or the rule"
}

filler_placement $route(fill_cells)
global_connect
check_placement -verbose
check_supplies

detailed_route -check_only -output_drc $stage_dir/drc_check_eco.rpt
set channel [open $stage_dir/drc_check_eco.rpt r]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $stage_dir/antenna_eco.rpt]
puts "eco_finish: $markers router violations with the fill, $antennas antenna violations"
if {$markers > 0} {
    error "eco_finish: $markers router violations, see $stage_dir/drc_check_eco.rpt"
}
if {$antennas > 0} {
    error "eco_finish: $antennas antenna violations, see $stage_dir/antenna_eco.rpt"
}

write_db $eco_to.odb
write_def $eco_to.def
write_verilog $eco_to.v
puts "eco_finish: saved $eco_to.odb"
