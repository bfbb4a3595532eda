# -----------------------------------------------------------------------------
# place_detail.tcl : buffer trees, legal placement and checks
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
load_stage 5_stitch

set_dont_use $place(dont_use)

# Scan enable is held by case analysis in the main mode, so its tree to
# every scan flop and clock gate is built only when asked for.
estimate_parasitics -placement
repair_design -case_ports

source_hook place_detail_pre
detailed_placement -max_displacement $place(max_displacement)
check_placement -verbose

# Capture flops were held firm through placement; free them for later repair
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

global_connect
check_supplies

source_hook place_detail
save_stage 6_placed
write_verilog [file dirname $stage_dir]/6_placed.v
