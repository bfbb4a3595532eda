# -----------------------------------------------------------------------------
# synth_mutant.tcl : gatesyn netlist of one mutant RTL copy
# -----------------------------------------------------------------------------
# gatesyn tools/synth_mutant.tcl TOP OUT_DIR THREADS RESETS LIBERTY_LIST RTL_FILES...

lassign $argv top out_dir threads resets libraries
set rtl_files [lrange $argv 5 end]
set_thread_count $threads

foreach library $libraries {
    read_liberty $library
}

# Every register stays, constant and duplicate ones too, so that the
# proof pairs the two designs by name.
read_rtl -top $top $rtl_files
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $resets

set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

file mkdir $out_dir
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v
