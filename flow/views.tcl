# -----------------------------------------------------------------------------
# views.tcl : abstract and netlists of the final layout
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/views.tcl
set views_dir [flow_env FLOW_VIEWS_DIR]
file mkdir $views_dir

read_timing
read_db $stage_dir/../final.odb

# =============================================================================
# Netlists
# =============================================================================

# Cells without signal pins (fill) hold no devices, so they are left out
# of both netlists.
set used {}
foreach inst [[block] getInsts] {
    dict set used [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
dict for {name master} $used {
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        lappend physical $name
    }
}
puts "views: left out of the netlists: [lsort $physical]"
write_verilog -remove_cells $physical $views_dir/$top.v
write_verilog -include_pwr_gnd -remove_cells $physical $views_dir/$top.pg.v

# =============================================================================
# Abstract
# =============================================================================

# The keep-out's routing blockages bind only the block's own router. They
# are removed before the abstract, because the chip places its ring
# oscillators there, and the database is not saved.
set box [keepout_box]
set removed 0
foreach obstruction [[block] getObstructions] {
    set shape [$obstruction getBBox]
    if {[overlaps $box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
puts "views: $removed keep-out blockages left out of the abstract"

write_abstract_lef -bloat_factor $views(lef_bloat) $views_dir/$top.lef
puts "views: $views_dir/$top.lef"
