# -----------------------------------------------------------------------------
# eco.tcl : slew repair on the routed and filled layout
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/grade.tcl

# =============================================================================
# Views at the slow corner
# =============================================================================

# A further round starts from the previous round's layout
set eco_from $stage_dir/../final.odb
if {[info exists ::env(FLOW_ECO_FROM)]} {
    set eco_from $::env(FLOW_ECO_FROM)
}
read_timing
read_db $eco_from

set ::clock_tree_built 1
read_constraints $mode_sdc
set_propagated_clock [all_clocks]
set_wire_values
foreach {layer ohms} $cts(cut_ohms) {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}

# Parasitics of the sign-off extraction, slow corner
read_spef [flow_env FLOW_SPEF]

# =============================================================================
# Nets over the aim
# =============================================================================

# The aim lies below the grade's limit because the new routes of the
# touched nets are not known here. The test controls are freed so that
# the scan enable tree is judged too.
set eco_slew 0.72
unset_case_analysis [get_ports $route(case_ports)]
set_max_transition $eco_slew [current_design]
report_check_types -max_slew -violators > $stage_dir/slew_before.rpt

set channel [open $stage_dir/slew_before.rpt r]
set lines [split [read $channel] \n]
close $channel
set eco_nets {}
foreach line $lines {
    if {![string match *VIOLATED* $line]} continue
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $line 0]]]]
    if {$net ni $eco_nets} {
        lappend eco_nets $net
    }
}
puts "eco: [llength $eco_nets] nets over $eco_slew ns"
if {[llength $eco_nets] == 0} {
    error "eco: no net over $eco_slew ns, nothing to repair"
}

# =============================================================================
# Edits
# =============================================================================

remove_fillers
set_routing_layers -signal $floorplan(route_bottom)-$floorplan(route_top) \
    -clock [lindex $grade(trunk_layers) 0]-[lindex $grade(trunk_layers) end]
foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# A buffer driver is swapped for the strongest buffer. Any other driver
# (gate, inverter or flop) gets that buffer placed at its output, so the
# logic and its polarity stay as they are.
set eco_buffer sg13g2_buf_16
set eco_insts {}
set resized 0
set inserted 0
foreach net $eco_nets {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        puts "eco: [$net getName] has no driving cell, left as it is"
        continue
    }
    set master [[$driver getMaster] getName]
    if {$master eq $eco_buffer} {
        puts "eco: [$net getName] is driven by $eco_buffer already, left as it is"
        continue
    }
    if {[string match sg13g2_buf_* $master]} {
        replace_cell [$driver getName] $eco_buffer
        lappend eco_insts $driver
        incr resized
        continue
    }
    lassign [$driver getLocation] x y
    set name eco_[$driver getId]
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $eco_buffer \
        -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net]
    lappend eco_insts [sta::sta_to_db_inst $buffer]
    incr inserted
}
puts "eco: $resized drivers resized, $inserted buffers inserted"

# =============================================================================
# Legal places for the edited cells
# =============================================================================

# Every other cell is made firm, so the legalizer moves only the edited
# cells and the routes of the rest stay valid.
set locked {}
foreach inst [[block] getInsts] {
    if {$inst in $eco_insts} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend locked $inst
    }
}
detailed_placement -max_displacement $place(max_displacement)
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# =============================================================================
# Routes of the touched nets
# =============================================================================

set touched {}
foreach inst $eco_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {$net ni $touched} {
            lappend touched $net
        }
    }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: wires of [llength $touched] nets destroyed"

global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

source_hook route_detail_pre
detailed_route -output_drc $stage_dir/drc.rpt \
    -bottom_routing_layer $floorplan(route_bottom) \
    -top_routing_layer $floorplan(route_top) \
    -or_seed $route(seed) \
    -droute_end_iter $route(end_iteration) \
    -droute_time_limit $route(time_limit) \
    -verbose 1

# =============================================================================
# Fill
# =============================================================================

filler_placement $route(fill_cells)
global_connect
check_placement -verbose
check_supplies

# =============================================================================
# Checks
# =============================================================================

detailed_route -check_only -output_drc $stage_dir/drc_check.rpt
set channel [open $stage_dir/drc_check.rpt r]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "eco: $markers router violations with the fill"
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "eco: $antennas antenna violations"

if {$markers > 0} {
    error "eco: the route leaves $markers violations, see $stage_dir/drc_check.rpt"
}

save_stage eco
