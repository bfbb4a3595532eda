# -----------------------------------------------------------------------------
# scan_swap.tcl : plain flops to scan flops
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
load_stage 2_grid

set db [ord::get_db]
set enable_net [[[block] findBTerm $scan(enable_port)] getNet]
if {$enable_net eq "NULL"} {
    error "scan: port $scan(enable_port) has no net"
}

# The kit's scan flops have more pins than the plain ones, which odb will
# not swap in place: each flop is made anew under its own name, on its nets.
set swapped 0
foreach inst [[block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan(swap) $master_name]} continue
    set scan_master [$db findMaster [dict get $scan(swap) $master_name]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create [block] $scan_master $name]
    foreach {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $enable_net
    incr swapped
    dict incr by_master [$scan_master getName]
}
global_connect
check_supplies
puts "scan: $swapped flops swapped, [dict get $by_master]"

source_hook scan_swap
save_stage 3_scan
