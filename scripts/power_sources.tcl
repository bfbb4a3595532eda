# -----------------------------------------------------------------------------
# power_sources.tcl : IR feed points at the chip TopMetal2 crossings
# -----------------------------------------------------------------------------
# Prints the [power] sources of signoff/kasane_rpu.toml from the grid stage.
# Run: openroad -no_init -exit scripts/power_sources.tcl, which writes
# build/kasane_rpu/power_sources.txt, or FLOW_OUT from FLOW_DEF if set.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_lef $platform/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
set grid_def build/kasane_rpu/2_grid.def
set sources_out build/kasane_rpu/power_sources.txt
if {[info exists ::env(FLOW_DEF)]} {
    set grid_def $::env(FLOW_DEF)
    set sources_out $::env(FLOW_OUT)
}
read_def $grid_def
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_low [expr {[$core yMin] / double($units)}]
set core_high [expr {[$core yMax] / double($units)}]

# Chip TopMetal2 straps, east to west, 200 um per net
set chip_pitch 200.0
set chip_first(VDD) 50.0
set chip_first(VSS) 150.0

set out [open $sources_out w]
foreach net {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
            set strap_low [expr {[$box yMin] / double($units)}]
            set strap_high [expr {[$box yMax] / double($units)}]
            for {set y [expr {$core_low + $chip_first($net)}]} {$y < $core_high} {set y [expr {$y + $chip_pitch}]} {
                if {$y > $strap_low + 2 && $y < $strap_high - 2} {
                    lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
                }
            }
        }
    }
    puts $out "sources.$net = \[\n    [join $points ",\n    "],\n\]"
}
close $out
