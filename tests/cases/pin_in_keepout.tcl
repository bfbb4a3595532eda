# -----------------------------------------------------------------------------
# pin_in_keepout.tcl : placed DEF with one pin moved into the keep-out
# -----------------------------------------------------------------------------
# openroad -exit tests/cases/pin_in_keepout.tcl, with FLOW_DEF and FAULT_DEF set

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Layout views of the kit's OpenROAD platform, as the flow reads them
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    if {[file exists $platform/$master.lef]} {
        read_lef $platform/$master.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$master.lef
    }
}
read_def $env(FLOW_DEF)

# px_data[0] goes up the east edge to 10 um below the die corner.
set block [ord::get_db_block]
set bterm [$block findBTerm {px_data[0]}]
if {$bterm eq "NULL"} {
    error "fault: px_data\[0\] is missing"
}
set bpin [lindex [$bterm getBPins] 0]
set shape [lindex [$bpin getBoxes] 0]
set layer [$shape getTechLayer]
set x1 [$shape xMin]
set x2 [$shape xMax]
set height [expr {[$shape yMax] - [$shape yMin]}]
set y [expr {[[$block getDieArea] yMax] - 10 * [$block getDbUnitsPerMicron]}]
odb::dbBox_destroy $shape
odb::dbBox_create $bpin $layer $x1 $y $x2 [expr {$y + $height}]
write_def $env(FAULT_DEF)
