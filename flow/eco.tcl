# -----------------------------------------------------------------------------
# eco.tcl : one round of slew repair on the routed layout
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/grade.tcl
source $flow_dir/settings/eco.tcl
if {[info exists env(FLOW_ECO_SETTINGS)] && $env(FLOW_ECO_SETTINGS) ne ""} {
    source $env(FLOW_ECO_SETTINGS)
}

# =============================================================================
# Layout and its extraction
# =============================================================================

set eco_round [flow_env FLOW_ECO_ROUND]
set eco_to  [flow_env FLOW_ECO_TO]
read_timing
read_db [flow_env FLOW_ECO_FROM]

set ::clock_tree_built 1
read_constraints $mode_sdc
set_propagated_clock [all_clocks]
set_wire_values
foreach {layer ohms} $cts(cut_ohms) {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}
read_spef [flow_env FLOW_SPEF]

# =============================================================================
# Nets over the aim
# =============================================================================

# The test controls are freed so that the scan enable tree is judged too.
unset_case_analysis [get_ports $route(case_ports)]
set_max_transition $eco(aim) [current_design]
report_check_types -max_slew -violators > $stage_dir/slew_round$eco_round.rpt

set channel [open $stage_dir/slew_round$eco_round.rpt r]
set lines [split [read $channel] \n]
close $channel
set eco_nets {}
set over_limit 0
set worst 0.0
set worst_pin ""
foreach line $lines {
    if {![string match *VIOLATED* $line]} continue
    set pin  [lindex $line 0]
    set slew [lindex $line 2]
    if {![string is double -strict $slew]} {
        error "eco: cannot read the slew of $pin in '$line'"
    }
    if {$slew > $grade(max_transition_data)} {
        incr over_limit
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin
    }
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
    if {$net ni $eco_nets} {
        lappend eco_nets $net
    }
}
puts [format "eco: round %d: %d nets over %.2f ns, %d pins over %.2f ns, worst %.3f ns %s" \
    $eco_round [llength $eco_nets] $eco(aim) $over_limit $grade(max_transition_data) $worst $worst_pin]

# Macro inputs have their own, lower limit in the macro's Liberty, which
# the aim above leaves without margin. Where a release sets a macro aim,
# the nets of macro input pins over it are repaired too.
set macro_pins [dict create]
if {[info exists eco(macro_aim)]} {
    set_max_transition $eco(macro_aim) [current_design]
    report_check_types -max_slew -violators > $stage_dir/macro_slew_round$eco_round.rpt
    set_max_transition $eco(aim) [current_design]
    set channel [open $stage_dir/macro_slew_round$eco_round.rpt r]
    set macro_lines [split [read $channel] \n]
    close $channel
    set macro_nets 0
    foreach line $macro_lines {
        if {![string match *VIOLATED* $line]} continue
        set pin [lindex $line 0]
        if {![string match */* $pin]} continue
        if {[get_property [get_cells -of_objects [get_pins $pin]] ref_name] ni $sram_masters} continue
        set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
        dict lappend macro_pins $net $pin
        if {$net ni $eco_nets} {
            lappend eco_nets $net
            incr macro_nets
        }
    }
    puts [format "eco: round %d: %d more nets over %.2f ns at macro inputs" $eco_round $macro_nets $eco(macro_aim)]
}

proc save_round {} {
    write_db $::eco_to.odb
    write_def $::eco_to.def
    write_verilog $::eco_to.v
}

# A round with no net over the aim still routes again the trunk nets that
# detailed routing left off their layers or rule, if any, with the
# reroute and trunk repair of an edited round.
source $flow_dir/trunk_wire.tcl
set trunk_strays {}
if {[llength $eco_nets] == 0} {
    set trunk_strays [stray_trunk_nets]
    if {[llength $trunk_strays] == 0} {
        save_round
        puts "eco: clean after round $eco_round"
        exit
    }
    puts "eco: round $eco_round: no net over the aim, [llength $trunk_strays] trunk nets off the trunk layers or the rule routed again"
}

# =============================================================================
# Edits
# =============================================================================

remove_fillers
set_routing_layers -signal $floorplan(route_bottom)-$floorplan(route_top) \
    -clock [lindex $grade(trunk_layers) 0]-[lindex $grade(trunk_layers) end]
set adjustments $route(adjustment)
if {[info exists route(release_adjustment)]} {
    lappend adjustments {*}$route(release_adjustment)
}
foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# A buffer driver is swapped for the strongest buffer. Any other driver
# (gate, inverter or flop) gets that buffer placed at its output, so the
# logic and its polarity stay as they are.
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

    # A macro input whose net has the strongest driver already gets a
    # buffer of its own in front of the pin, because the wire to the pin
    # and not the driver sets its transition.
    if {$master eq $eco(buffer) && [dict exists $macro_pins $net]} {
        foreach pin [dict get $macro_pins $net] {
            lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
            set name eco${eco_round}_macro_[$driver getId]_[llength $eco_insts]
            set buffer [insert_buffer -load_pins [get_pins $pin] -buffer_cell $eco(macro_buffer) \
                -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net]
            lappend eco_insts [sta::sta_to_db_inst $buffer]
            incr inserted
        }
        continue
    }
    if {$master eq $eco(buffer)} {
        puts "eco: [$net getName] is driven by $eco(buffer) already, left as it is"
        continue
    }
    if {[string match sg13g2_buf_* $master]} {
        replace_cell [$driver getName] $eco(buffer)
        lappend eco_insts $driver
        incr resized
        continue
    }
    lassign [$driver getLocation] x y
    set name eco${eco_round}_[$driver getId]
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $eco(buffer) \
        -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net]
    lappend eco_insts [sta::sta_to_db_inst $buffer]
    incr inserted
}
puts "eco: round $eco_round: $resized drivers resized, $inserted buffers inserted"
if {[llength $eco_insts] == 0 && [llength $trunk_strays] == 0} {
    error "eco: round $eco_round found nets over the aim but could change none of them"
}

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

set touched $trunk_strays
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
puts "eco: round $eco_round: wires of [llength $touched] nets destroyed"

global_route -end_incremental -congestion_report_file $stage_dir/congestion_round$eco_round.rpt

source_hook route_detail_pre
detailed_route -output_drc $stage_dir/drc_round$eco_round.rpt \
    -bottom_routing_layer $floorplan(route_bottom) \
    -top_routing_layer $floorplan(route_top) \
    -or_seed $route(seed) \
    -droute_end_iter $route(end_iteration) \
    -droute_time_limit $route(time_limit) \
    -verbose 1

# The reroute can push trunk wire off its layers or rule, as in detailed
# routing, and the same hook routes such nets again.
source $flow_dir/trunk_wire.tcl
puts "eco: round $eco_round: [llength [stray_trunk_nets]] trunk nets off the trunk layers or the rule"
source_hook route_trunk
puts "eco: round $eco_round: [llength [stray_trunk_nets]] trunk nets off the trunk layers or the rule after repair"

# =============================================================================
# Fill and checks
# =============================================================================

filler_placement $route(fill_cells)
global_connect
check_placement -verbose
check_supplies

detailed_route -check_only -output_drc $stage_dir/drc_check_round$eco_round.rpt
set channel [open $stage_dir/drc_check_round$eco_round.rpt r]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $stage_dir/antenna_round$eco_round.rpt]
puts "eco: round $eco_round: $markers router violations with the fill, $antennas antenna violations"
if {$markers > 0} {
    error "eco: round $eco_round leaves $markers router violations, see $stage_dir/drc_check_round$eco_round.rpt"
}

source_hook eco
save_round
