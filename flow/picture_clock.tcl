# -----------------------------------------------------------------------------
# picture_clock.tcl : routed layout picture with the clock routes
# -----------------------------------------------------------------------------

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_lef $platform/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_def $env(FLOW_DEF)

# Signal and supply wires are dropped from the session, so that the clock
# routes stand out over the cells and macros. The display controls that
# would hide them are not usable without the GUI.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
}
save_image -resolution 2.5 $env(FLOW_PICTURE)
