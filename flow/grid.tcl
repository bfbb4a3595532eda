# -----------------------------------------------------------------------------
# grid.tcl : power grid for cells and macros
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/grid.tcl
load_stage 1_floorplan

# =============================================================================
# Supply nets
# =============================================================================

foreach pattern $grid(power_pins) {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern $pattern -power
}
foreach pattern $grid(ground_pins) {
    add_global_connection -net VSS -inst_pattern .* -pin_pattern $pattern -ground
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $grid(top_width) -pitch $grid(top_pitch) \
    -offset $grid(top_offset)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# =============================================================================
# Macro grid
# =============================================================================

define_pdn_grid -name macros -macro -cells [join $sram_masters |] -halo 0
add_pdn_stripe -grid macros -layer Metal5 -width $grid(macro_width) -pitch $grid(macro_pitch) \
    -offset $grid(macro_offset)
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# =============================================================================
# Checks
# =============================================================================

# No supply wire in the keep-out
set keepout [keepout_box]
set inside 0
foreach net {VDD VSS} {
    foreach wire [[[block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[overlaps $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                incr inside
            }
        }
    }
}
if {$inside} {
    error "grid: $inside supply shapes lie in the keep-out"
}
check_supplies
puts "grid: supplies connected, keep-out free of supply wires"

source_hook grid
save_stage 2_grid
