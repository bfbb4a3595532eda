# -----------------------------------------------------------------------------
# eco_metal_finish.tcl : checks and database of a metal-only change
# -----------------------------------------------------------------------------
# Reads the DEF in which scripts/eco_metal_splice.py put the new branches.
# Cells, fill and every other wire are those of the start layout, so no
# fill is placed and no buffer is added: antenna violations get metal
# bridges, and the whole layout is checked with the router's rules and the
# antenna rules, and saved.

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/grade.tcl
source $flow_dir/settings/grid.tcl

read_timing
read_physical
read_def [flow_env FLOW_ECO_FROM]
set eco_to [flow_env FLOW_ECO_TO]

foreach pattern $grid(power_pins) {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern $pattern -power
}
foreach pattern $grid(ground_pins) {
    add_global_connection -net VSS -inst_pattern .* -pin_pattern $pattern -ground
}
global_connect

# The change held every trunk wire.
source $flow_dir/trunk_wire.tcl
set stray [llength [stray_trunk_nets]]
puts "eco_metal_finish: $stray trunk nets off the trunk layers or the rule"
if {$stray > 0} {
    error "eco_metal_finish: $stray trunk nets off the trunk layers or the rule"
}

# A DEF carries no dont_touch marks: the spare gates, ties and tie nets
# get theirs again, as the spare stage gave them. Spare flip-flops stay
# unmarked.
source $flow_dir/settings/spare.tcl
set marked 0
foreach inst [[block] getInsts] {
    if {[string match spare_g* [$inst getName]] && [[$inst getMaster] getName] ne $spare(flop_master)} {
        $inst setDoNotTouch 1
        incr marked
    }
}
foreach net [[block] getNets] {
    if {[string match spare_g*_lo* [$net getName]]} {
        $net setDoNotTouch 1
        incr marked
    }
}
puts "eco_metal_finish: $marked spare cells and tie nets marked dont_touch"

check_placement -verbose
check_supplies

# An antenna violation of a new branch is mended with a metal bridge, which
# adds no cell; the kept-wire check and the mask list hold the bridge to
# the branch's own net and to the layers up to Metal4.
set antennas [check_antennas]
if {$antennas > 0} {
    repair_antennas -jumper_only
    puts "eco_metal_finish: $antennas antenna violations before the bridges"
}

detailed_route -check_only -output_drc $stage_dir/drc_check_metal.rpt
set channel [open $stage_dir/drc_check_metal.rpt r]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $stage_dir/antenna_metal.rpt]
puts "eco_metal_finish: $markers router violations, $antennas antenna violations"
if {$markers > 0} {
    error "eco_metal_finish: $markers router violations, see $stage_dir/drc_check_metal.rpt"
}
if {$antennas > 0} {
    error "eco_metal_finish: $antennas antenna violations, see $stage_dir/antenna_metal.rpt"
}

write_db $eco_to.odb
write_def $eco_to.def
write_verilog $eco_to.v
puts "eco_metal_finish: saved $eco_to.odb"
