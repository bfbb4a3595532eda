# -----------------------------------------------------------------------------
# eqcheck_netlist.tcl : layout netlist without scan outputs
# -----------------------------------------------------------------------------
# laypnr -exit tools/eqcheck_netlist.tcl, with EQ_ODB and EQ_NETLIST set

read_db $env(EQ_ODB)
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed != 8} {
    error "eqcheck: expected 8 scan outputs, found $removed"
}
write_verilog $env(EQ_NETLIST)
