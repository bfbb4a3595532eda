# -----------------------------------------------------------------------------
# synth.tcl : gatesyn script for kasane_rpu
# -----------------------------------------------------------------------------
# gatesyn tools/synth.tcl TOP OUT_DIR SDC THREADS RTL_FILES...

lassign $argv top out_dir sdc_file threads
set rtl_files [lrange $argv 4 end]
if {$top eq "" || [llength $rtl_files] == 0} {
    error "usage: gatesyn tools/synth.tcl TOP OUT_DIR SDC THREADS RTL_FILES..."
}
set_thread_count $threads

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

# =============================================================================
# Libraries
# =============================================================================

# The first library sets the units, so the macros' slow views come last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef -library $kit/sg13g2_sram/lef/$master.lef
}

# Scan flops come in after the floorplan, delay cells only from hold repair.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# =============================================================================
# Design and rules
# =============================================================================

read_rtl -top $top $rtl_files
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {pix_rst_n sns_rst_n}

# The constraints source project files and the sign-off clock-arrival procs.
read_sdc -read_dir /opt/signoff -read_dir [pwd] $sdc_file

# Clock gates are instantiated in the RTL wrappers and must stay as written.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

# =============================================================================
# Synthesis
# =============================================================================

file mkdir $out_dir
synthesize -stages $out_dir/stages
report_results
write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/cell_usage.txt

# =============================================================================
# Cell count and area
# =============================================================================

set counts(total) 0
set counts(buffers) 0
set counts(ties) 0
set counts(macros) 0
set counts(clock_gates) 0
set counts(registers) 0
set area(cells) 0.0
set area(macros) 0.0
set area(buffers) 0.0
foreach cell [get_cells *] {
    incr counts(total)
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        incr counts(macros)
        set area(macros) [expr {$area(macros) + $cell_area}]
        continue
    }
    set area(cells) [expr {$area(cells) + $cell_area}]
    if {[get_property $cell is_buffer]} {
        incr counts(buffers)
        set area(buffers) [expr {$area(buffers) + $cell_area}]
    } elseif {[string match sg13g2_tie* $master]} {
        incr counts(ties)
    } elseif {[string match sg13g2_slgcp* $master]} {
        incr counts(clock_gates)
    }
}
foreach cell [all_registers -edge_triggered -cells] {
    if {![get_property $cell is_macro]} {
        incr counts(registers)
    }
}
set counts(logic) [expr {$counts(total) - $counts(buffers) - $counts(ties) - $counts(macros)}]

set channel [open $out_dir/counts.txt w]
foreach {key value} [list \
        cells_total      $counts(total) \
        cells_logic      $counts(logic) \
        cells_buffers    $counts(buffers) \
        cells_ties       $counts(ties) \
        cells_macros     $counts(macros) \
        cells_registers  $counts(registers) \
        clock_gates      $counts(clock_gates) \
        area_cells_um2   [format %.2f $area(cells)] \
        area_buffers_um2 [format %.2f $area(buffers)] \
        area_macros_um2  [format %.2f $area(macros)]] {
    puts $channel [format "%-18s %s" $key $value]
    puts [format "%-18s %s" $key $value]
}
close $channel
