# -----------------------------------------------------------------------------
# common.tcl : shared steps of the layout stages
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/place.tcl

# A release with a floorplan of its own overrides the settings above
if {[info exists ::env(FLOW_RELEASE_SETTINGS)] && $::env(FLOW_RELEASE_SETTINGS) ne ""} {
    source $::env(FLOW_RELEASE_SETTINGS)
}

proc flow_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flow: $name is not set"
    }
    return $::env($name)
}

set top          [flow_env FLOW_TOP]
set stage_dir    [flow_env FLOW_STAGE_DIR]
set mode_sdc     [flow_env FLOW_SDC]
set kit          [flow_env PDK_ROOT]/ihp-sg13g2/libs.ref
set sram_masters [list $floorplan(bank_master) $floorplan(mesh_master)]
set grade_dir    build/kasane_rpu/grade
file mkdir $stage_dir

# =============================================================================
# Views
# =============================================================================

# Layout views are those of the kit's OpenROAD platform, which sign-off
# reads too; a macro that the platform lacks comes from the kit.
proc lef_files {} {
    set platform [flow_env FLOW_HOME]/platforms/ihp-sg13g2/lef
    set files [list $platform/sg13g2_tech.lef $platform/sg13g2_stdcell.lef]
    foreach master $::sram_masters {
        if {[file exists $platform/$master.lef]} {
            lappend files $platform/$master.lef
        } else {
            lappend files $::kit/sg13g2_sram/lef/$master.lef
        }
    }
    return $files
}

proc read_physical {} {
    foreach file [lef_files] {
        read_lef $file
    }
}

proc read_timing {} {
    read_liberty $::kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach master $::sram_masters {
        read_liberty $::kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    }
}

# Wire values of the kit's own OpenROAD platform, correlated with extraction
proc set_wire_values {} {
    source [flow_env FLOW_HOME]/platforms/ihp-sg13g2/setRC.tcl
}

# =============================================================================
# Constraints
# =============================================================================

# A query in the constraints that finds nothing is an error here, so a
# renamed register cannot silently drop an exception.
proc read_constraints {sdc} {
    set queries {get_cells get_pins get_ports get_nets get_clocks}
    foreach query $queries {
        rename ::$query ::flow_query_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::flow_query_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "constraints: QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::flow_query_$query ::$query
    }
    if {$failed} {
        error $message
    }
}

# A release with stages of its own between these names the database that
# a stage starts from in FLOW_LOAD.
proc load_stage {name} {
    read_timing
    set from $::stage_dir/../$name.odb
    if {[info exists ::env(FLOW_LOAD)] && $::env(FLOW_LOAD) ne ""} {
        set from $::env(FLOW_LOAD)
    }
    read_db $from
    read_constraints $::mode_sdc
    set_wire_values
}

# =============================================================================
# Stages
# =============================================================================

proc save_stage {name} {
    set base [file join [file dirname $::stage_dir] $name]
    write_db $base.odb
    write_def $base.def
    puts "flow: saved $base.odb and $base.def"
}

proc source_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)]} {
        set hook [file join $::env(FLOW_HOOKS) $name.tcl]
        if {[file exists $hook]} {
            puts "flow: hook $hook"
            uplevel #0 [list source $hook]
        }
    }
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# Macros by master and instance pattern; exactly one must match.
proc find_macro {pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $::sram_masters && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "flow: macro pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

# Macro rows from south to north as {yMin yMax} in DBU, and the east edge
# of the macros, beyond which the spine holds logic only
proc macro_rows {} {
    set rows {}
    set east 0
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict set rows [$box yMin] [$box yMax]
        set east [expr {max($east, [$box xMax])}]
    }
    set sorted {}
    foreach y [lsort -integer [dict keys $rows]] {
        lappend sorted [list $y [dict get $rows $y]]
    }
    return [list $sorted $east]
}

# The rows that stand back to back, with the channels south and north of
# them, each as {yMin yMax} in DBU
proc back_to_back_rows {} {
    lassign [macro_rows] rows east
    for {set index 1} {$index < [llength $rows] - 2} {incr index} {
        set south [lindex $rows $index]
        set north [lindex $rows [expr {$index + 1}]]
        if {[lindex $north 0] - [lindex $south 1] <= [dbu $::floorplan(back_to_back)]} {
            set below [lindex $rows [expr {$index - 1}]]
            set above [lindex $rows [expr {$index + 2}]]
            return [dict create south $south north $north east $east \
                south_channel [list [lindex $below 1] [lindex $south 0]] \
                north_channel [list [lindex $north 1] [lindex $above 0]]]
        }
    }
    error "flow: no macro rows with channels on both sides stand back to back"
}

# Keep-out box in DBU: a square of the core's north-east corner, out to the die edge
proc keepout_box {} {
    set core [[block] getCoreArea]
    set die [[block] getDieArea]
    set side [expr {round($::floorplan(keepout_share) * [$core dy])}]
    return [list [expr {[$core xMax] - $side}] [expr {[$core yMax] - $side}] [$die xMax] [$die yMax]]
}

proc overlaps {box lx ly ux uy} {
    lassign $box bx1 by1 bx2 by2
    return [expr {$lx < $bx2 && $bx1 < $ux && $ly < $by2 && $by1 < $uy}]
}

# Every supply pin of every instance on a net, and both grids sound. Cells
# between global and detailed placement are off the rails, so the grid
# check waits for legal places.
proc check_supplies {{grid 1}} {
    set open 0
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} {
                    puts "flow: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
                }
            }
        }
    }
    if {$open} {
        error "flow: $open supply pins are unconnected"
    }
    if {!$grid} {
        return
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net -error_file $::stage_dir/power_grid_$net.rpt
    }
}
