# -----------------------------------------------------------------------------
# views_extract.tcl : parasitics of one corner from the final DEF
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/views.tcl
set views_dir [flow_env FLOW_VIEWS_DIR]
set corner    [flow_env FLOW_VIEWS_CORNER]
file mkdir $views_dir
if {![dict exists $views(corners) $corner]} {
    error "views: corner $corner is not one of [dict keys $views(corners)]"
}

read_physical
read_def $stage_dir/../final.def

# =============================================================================
# Extraction
# =============================================================================

set rules [flow_env PDK_ROOT]/$views(rcx_rules)
if {![file readable $rules]} {
    error "views: cannot read $rules"
}
foreach {name ohms} $views(cut_ohms) {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
        error "views: $name is no cut layer of the technology"
    }
    $layer setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

# The kit's rules hold one model, so the corner's spread scales its
# capacitance to ground and coupling, and resistance stays. Each corner is
# extracted in a session of its own, because the factor acts on the
# extracted values in the database.
set factor [dict get $views(corners) $corner capacitance]
if {$factor != 1.0} {
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
}
write_spef $views_dir/${top}_$corner.spef
puts "views: $views_dir/${top}_$corner.spef, capacitance x $factor"
