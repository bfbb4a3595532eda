# -----------------------------------------------------------------------------
# trunk_without_rule.tcl : final DEF with one trunk net off its rule
# -----------------------------------------------------------------------------
# openroad -exit tests/cases/trunk_without_rule.tcl, with FLOW_DEF and FAULT_DEF set

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_lef $platform/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_def $env(FLOW_DEF)

# The net that the pix_clk port drives loses the double-width rule, and so
# does its wire.
set net [[[ord::get_db_block] findBTerm pix_clk] getNet]
if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL"} {
    error "fault: the pix_clk port net carries no rule"
}
$net setNonDefaultRule NULL
puts "fault: [$net getName] without its rule"
write_def $env(FAULT_DEF)
