# -----------------------------------------------------------------------------
# weak_clock_root.tcl : final DEF with one clock buffer at the weakest size
# -----------------------------------------------------------------------------
# openroad -exit tests/cases/weak_clock_root.tcl, with FLOW_DEF and FAULT_DEF set

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_lef $platform/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_def $env(FLOW_DEF)

# The clock buffer with the widest output net, sized down to sg13g2_buf_1,
# drives it with an edge far over the clock slew limit.
set weakest ""
set widest 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $widest} {
        set widest $span
        set weakest $inst
    }
}
if {$weakest eq ""} {
    error "fault: no clock buffer found"
}
$weakest swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
puts "fault: [$weakest getName] as sg13g2_buf_1, output net over [expr {$widest / 1000.0}] um"
write_def $env(FAULT_DEF)
