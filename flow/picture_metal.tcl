# -----------------------------------------------------------------------------
# picture_metal.tcl : spare cells and wires of a metal-only change
# -----------------------------------------------------------------------------

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_lef $platform/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_def $env(FLOW_DEF)
set block [ord::get_db_block]

# Used spare cells and the nets of the change
set used {}
set touched {}
set moved {}
set channel [open $env(FLOW_ECO_CHANGE) r]
foreach line [split [read $channel] \n] {
    set words [split $line " "]
    switch -- [lindex $words 0] {
        use {
            lappend used [$block findInst [lindex $words 1]]
        }
        join - cut {
            lappend touched [lindex $words 3]
        }
        move {
            lappend touched [lindex $words 3] [lindex $words 4]
            lappend moved [lindex $words 1]
        }
    }
}
close $channel

# The picture draws no selection without a window, so only the macros,
# the used spare cells and the cells whose pins move stay, with the wires
# of the nets of the change.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && $inst ni $used && [$inst getName] ni $moved} {
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {[$net getName] in $touched} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
}

if {[info exists env(FLOW_AREA)]} {
    set area $env(FLOW_AREA)
} else {
    set xs {}
    set ys {}
    foreach inst $used {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set unit [$block getDbUnitsPerMicron]
    set margin 60.0
    set area [list [expr {[tcl::mathfunc::min {*}$xs] / double($unit) - $margin}] \
                   [expr {[tcl::mathfunc::min {*}$ys] / double($unit) - $margin}] \
                   [expr {[tcl::mathfunc::max {*}$xs] / double($unit) + $margin}] \
                   [expr {[tcl::mathfunc::max {*}$ys] / double($unit) + $margin}]]
}
# The top straps of the power grid would hide the branches.
foreach layer {TopMetal1 TopVia1 TopMetal2 TopVia2} {
    gui::set_display_controls "Layers/$layer" visible false
}
puts "picture: area $area, [llength $used] used spare cells"
save_image -area $area -resolution $env(FLOW_RESOLUTION) $env(FLOW_PICTURE)
