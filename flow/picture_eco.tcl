# -----------------------------------------------------------------------------
# picture_eco.tcl : close view of the cells and routes of an ECO
# -----------------------------------------------------------------------------

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_lef $platform/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_def $env(FLOW_DEF)
set block [ord::get_db_block]

# New cells from the patch
set new_insts {}
set channel [open $env(FLOW_ECO_PATCH) r]
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "cell"} {
        lappend new_insts [$block findInst [lindex $line 1]]
    }
}
close $channel

# Only the wires of the nets on the new cells stay, and the view spans
# those cells with a margin.
set kept {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend kept $net
        }
    }
}
foreach net [$block getNets] {
    if {$net in $kept} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
}
set xs {}
set ys {}
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
}
set unit [$block getDbUnitsPerMicron]
set margin 40.0
set area [list [expr {[tcl::mathfunc::min {*}$xs] / double($unit) - $margin}] \
               [expr {[tcl::mathfunc::min {*}$ys] / double($unit) - $margin}] \
               [expr {[tcl::mathfunc::max {*}$xs] / double($unit) + $margin}] \
               [expr {[tcl::mathfunc::max {*}$ys] / double($unit) + $margin}]]
puts "picture: area $area"
save_image -area $area -resolution 0.3 $env(FLOW_PICTURE)
