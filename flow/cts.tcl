# -----------------------------------------------------------------------------
# cts.tcl : clock trunks, leaf trees, setup and hold repair
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/grade.tcl
if {[info exists env(FLOW_CTS_SETTINGS)] && $env(FLOW_CTS_SETTINGS) ne ""} {
    source $env(FLOW_CTS_SETTINGS)
}

# =============================================================================
# Views at the slow and fast corners
# =============================================================================

define_corners slow fast
set libraries(slow) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cts(slow_library).lib]
set libraries(fast) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cts(fast_library).lib]
foreach master $sram_masters {
    lappend libraries(slow) $kit/sg13g2_sram/lib/${master}_$cts(slow_library).lib
    lappend libraries(fast) $kit/sg13g2_sram/lib/${master}_$cts(fast_macro_library).lib
}
foreach corner {slow fast} {
    foreach library $libraries($corner) {
        read_liberty -corner $corner $library
    }
}
read_db $stage_dir/../6_placed.odb

# Each mode keeps its own constraints; the main one times both corners.
set_mode func_aged
read_constraints $mode_sdc
set_wire_values
foreach {layer ohms} $cts(cut_ohms) {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}
set_dont_use $place(dont_use)

# =============================================================================
# Port buffers
# =============================================================================

# Every port that switches meets a buffer of its own, which repair left out
# where a port drives or is driven by a single gate. A clock port gets a
# strong one at its pin, which roots the tree there.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set buffered {}
set lone_ports {}
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    set pins [$net getITerms]
    set lone_buffer 0
    if {[llength $pins] == 1} {
        set cell [lindex [get_lib_cells -quiet */[[[[lindex $pins 0] getInst] getMaster] getName]] 0]
        set lone_buffer [expr {$cell ne "" && [get_property $cell is_buffer]}]
    }
    if {$lone_buffer} {
        lappend lone_ports [$bterm getName]
        continue
    }
    set name port_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
    lassign [$bterm getFirstPinLocation] found x y
    set cell [expr {[$bterm getName] in $clock_ports ? $cts(clock_port_buffer) : $cts(port_buffer)}]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell \
        -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
    lappend buffered [$bterm getName]
}
puts "cts: port buffers on [llength $buffered] ports: $buffered"

# Repair would take out the buffers of ports that carry only a delay bound,
# such as the resets.
set_dont_touch [get_cells port_buffer_*]
detailed_placement -max_displacement $place(max_displacement)

# =============================================================================
# Tree
# =============================================================================

# Trunk taps, then the builder's tree below them
source $flow_dir/clock_trunk.tcl
detailed_placement -max_displacement $place(max_displacement)

clock_tree_synthesis \
    -sink_clustering_size $cts(cluster_size) \
    -sink_clustering_max_diameter $cts(cluster_diameter) \
    -max_skew $cts(max_skew) \
    -max_slew $cts(max_slew) \
    -apply_ndr none
report_cts -out_file $stage_dir/cts.rpt
align_leaf_buffers
detailed_placement -max_displacement $place(max_displacement)

# =============================================================================
# Trunk rule
# =============================================================================

# Every clock net that feeds only buffers and inverters is trunk, from the
# root to the last buffer level, and gets the double-width rule.
set trunk_rule [[block] findNonDefaultRule $grade(trunk_rule)]
if {$trunk_rule eq "NULL"} {
    error "cts: rule $grade(trunk_rule) is missing"
}
set trunk_nets 0
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} continue
    set trunk 1
    foreach iterm $loads {
        set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
        if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            set trunk 0
        }
    }
    if {$trunk} {
        $net setNonDefaultRule $trunk_rule
        incr trunk_nets
    }
}
puts "cts: $trunk_nets trunk nets on $grade(trunk_rule)"

# The router narrows a trunk net to the default width near a pin where the
# cells around it leave no room, so every cell on a trunk net keeps free
# sites beside it.
set trunk_cells {}
foreach net [[block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $grade(trunk_rule)} continue
    foreach iterm [$net getITerms] {
        lappend trunk_cells [[$iterm getInst] getName]
    }
}
set trunk_cells [lsort -unique $trunk_cells]
set_placement_padding -instances [get_cells $trunk_cells] -left $cts(trunk_padding) -right $cts(trunk_padding)
puts "cts: [llength $trunk_cells] cells on trunk nets keep $cts(trunk_padding) sites free on each side"

# =============================================================================
# Setup after the tree
# =============================================================================

# Port budgets count from the mean arrival at the registers once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $mode_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "timing: after the tree: setup %.3f ns slow, hold %.3f ns fast" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

repair_design
repair_timing -setup -setup_margin $cts(setup_margin)
detailed_placement -max_displacement $place(max_displacement)
estimate_parasitics -placement

# =============================================================================
# Hold at the fast corner
# =============================================================================

# Shift paths run through the scan inputs, which the functional modes hold
# off, so the shift mode is repaired beside the functional ones. The SRAM
# clock pins carry a larger hold uncertainty for the repair alone.
foreach {mode scene} {func_fresh fresh_fast shift_aged shift_fast} {
    set_mode $mode
    read_constraints constraints/modes/$mode.sdc
    set_propagated_clock [all_clocks]
    define_scene $scene -mode $mode -liberty $libraries(fast)
}
set_mode func_aged
estimate_parasitics -placement

unset_dont_use sg13g2_dlygate*
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name == A_CLK"]
set sram_uncertainty [expr {0.05 + $cts(sram_hold_margin)}]
foreach mode {func_aged func_fresh shift_aged} {
    set_mode $mode
    set_clock_uncertainty -hold $sram_uncertainty $sram_clock_pins
}
repair_timing -hold -hold_margin $cts(hold_margin)
foreach mode {func_aged func_fresh shift_aged} {
    set_mode $mode
    unset_clock_uncertainty -hold $sram_clock_pins
}

# Slew and load once more after the repairs, with the margin that the
# routes and sign-off's extraction need; routed nets are no longer cut.
repair_design -slew_margin $cts(slew_margin) -cap_margin $cts(cap_margin)

# A port whose lone buffer the repairs took out, leaving no buffer or
# inverter in its place, gets its port buffer now.
set late {}
foreach port $lone_ports {
    set bterm [[block] findBTerm $port]
    set net [$bterm getNet]
    set pins [$net getITerms]
    if {[llength $pins] == 1} {
        set cell [lindex [get_lib_cells -quiet */[[[[lindex $pins 0] getInst] getMaster] getName]] 0]
        if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} continue
    }
    set name port_buffer_[regsub -all {[^A-Za-z0-9]} $port _]
    lassign [$bterm getFirstPinLocation] found x y
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $cts(port_buffer) \
        -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net]
    set_dont_touch $buffer
    lappend late $port
}
if {[llength $late] > 0} {
    puts "cts: port buffers after the repairs on [llength $late] ports: $late"
}

detailed_placement -max_displacement $place(max_displacement)
check_placement -verbose
global_connect
check_supplies

# =============================================================================
# Report
# =============================================================================

estimate_parasitics -placement
set cell_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
puts [format "timing: %d instances, %.0f um2 of standard cells" [llength [[block] getInsts]] $cell_area]
puts [format "timing: tree: setup WNS %.3f ns TNS %.3f ns slow aged, hold %.3f ns fast aged, %.3f ns fast fresh, %.3f ns shift aged" \
    [worst_slack -max -scene slow] [total_negative_slack -max] [worst_slack -min -scene fast] \
    [worst_slack -min -scene fresh_fast] [worst_slack -min -scene shift_fast]]
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $stage_dir/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $stage_dir/hold.rpt
report_clock_skew -digits 3 > $stage_dir/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt

source_hook cts
save_stage 7_cts
