# -----------------------------------------------------------------------------
# corner_views.tcl : kit views of one corner for the view checks
# -----------------------------------------------------------------------------

foreach name {FLOW_SETTINGS PDK_ROOT FLOW_HOME} {
    if {![info exists env($name)] || $env($name) eq ""} {
        error "check: $name is not set"
    }
}
source $env(FLOW_SETTINGS)/floorplan.tcl
source $env(FLOW_SETTINGS)/views.tcl

# LEF and Liberty as the views were written with: the platform's cells and
# the kit's macros, at one corner
proc read_corner_views {corner} {
    global env views floorplan
    if {![dict exists $views(corners) $corner]} {
        error "check: corner $corner is not one of [dict keys $views(corners)]"
    }
    set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
    set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
    set libraries [list $env(FLOW_HOME)/$views(cell_liberty)/sg13g2_stdcell_[dict get $views(corners) $corner cells].lib]
    foreach master [list $floorplan(bank_master) $floorplan(mesh_master)] {
        if {[file exists $platform/lef/$master.lef]} {
            lappend lefs $platform/lef/$master.lef
        } else {
            lappend lefs $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$master.lef
        }
        lappend libraries $env(PDK_ROOT)/$views(macro_liberty)/${master}_[dict get $views(corners) $corner macros].lib
    }
    foreach file [concat $lefs $libraries] {
        if {![file readable $file]} {
            error "check: cannot read $file"
        }
    }
    foreach lef $lefs {
        read_lef $lef
    }
    foreach library $libraries {
        read_liberty $library
    }
}
