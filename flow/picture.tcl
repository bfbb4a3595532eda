# -----------------------------------------------------------------------------
# picture.tcl : layout picture of a placed DEF
# -----------------------------------------------------------------------------

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_lef $platform/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_def $env(FLOW_DEF)
save_image -resolution 2.5 $env(FLOW_PICTURE)
