# -----------------------------------------------------------------------------
# picture_spare.tcl : spare-cell groups among the macros
# -----------------------------------------------------------------------------

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_lef $platform/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_def $env(FLOW_DEF)
set block [ord::get_db_block]

# The picture draws no selection without a window, so every other standard
# cell and every wire goes.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match spare_g* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
}
save_image -resolution 2.5 $env(FLOW_PICTURE)
