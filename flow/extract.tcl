# -----------------------------------------------------------------------------
# extract.tcl : wire parasitics of a routed layout
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/eco.tcl

# Nothing is saved from this session, so the routed database stays as the
# router wrote it.
read_db [flow_env FLOW_ECO_FROM]

set rules [flow_env PDK_ROOT]/$eco(rules)
if {![file readable $rules]} {
    error "extract: cannot read $rules"
}
foreach {layer ohms} $cts(cut_ohms) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef [flow_env FLOW_SPEF]
puts "extract: [flow_env FLOW_SPEF]"
