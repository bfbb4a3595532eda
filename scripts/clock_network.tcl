# -----------------------------------------------------------------------------
# clock_network.tcl : views and clock network for the clock checks
# -----------------------------------------------------------------------------

foreach name {FLOW_DEF FLOW_SETTINGS FLOW_GRADE FLOW_TOP PDK_ROOT FLOW_HOME} {
    if {![info exists env($name)] || $env($name) eq ""} {
        error "check: $name is not set"
    }
}
foreach file [list $env(FLOW_DEF) $env(FLOW_SETTINGS)/floorplan.tcl $env(FLOW_SETTINGS)/grade.tcl \
                  $env(FLOW_SETTINGS)/cts.tcl $env(FLOW_GRADE)/clock_trunk_rule.tcl] {
    if {![file readable $file]} {
        error "check: cannot read $file"
    }
}
source $env(FLOW_SETTINGS)/floorplan.tcl
source $env(FLOW_SETTINGS)/grade.tcl
source $env(FLOW_SETTINGS)/cts.tcl
if {[info exists env(FLOW_CTS_SETTINGS)] && $env(FLOW_CTS_SETTINGS) ne ""} {
    source $env(FLOW_CTS_SETTINGS)
}

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters [list $floorplan(bank_master) $floorplan(mesh_master)]
set failures 0

proc result {name ok detail} {
    puts [format "check %-12s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc finish {} {
    if {$::failures} {
        error "check: $::failures checks failed"
    }
    puts "check: all passed"
}

# =============================================================================
# Views
# =============================================================================

# Liberty file names by corner: cells first, then the macros
proc liberty_files {corner} {
    set cell_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set macro_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    set files [list $::kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib]
    foreach master $::sram_masters {
        lappend files $::kit/sg13g2_sram/lib/${master}_$macro_corner.lib
    }
    foreach file $files {
        if {![file readable $file]} {
            error "check: cannot read $file"
        }
    }
    return $files
}

proc read_layout {} {
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    foreach master $::sram_masters {
        if {[file exists $::platform/lef/$master.lef]} {
            read_lef $::platform/lef/$master.lef
        } else {
            read_lef $::kit/sg13g2_sram/lef/$master.lef
        }
    }
    read_def $::env(FLOW_DEF)
}

# Wires extracted with the kit's rules and cut resistances. The timer sees
# them only through a SPEF file, which goes beside the DEF.
proc extract_wires {name} {
    set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    if {![file readable $rules]} {
        error "check: cannot read $rules"
    }
    foreach {layer ohms} $::cts(cut_ohms) {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    set spef [file rootname $::env(FLOW_DEF)].$name.spef
    write_spef $spef
    read_spef $spef
    file delete $spef
}

# =============================================================================
# Clock network
# =============================================================================

# The network is traced from the clock ports through buffers, inverters and
# clock gates. A trunk net feeds buffers and inverters alone, and a sink is
# a clock pin of a register or macro.
proc trace_clocks {ports} {
    set block [ord::get_db_block]
    set ::clock_nets {}
    set ::trunk_nets {}
    set ::sink_pins {}
    set ::tree_pins {}
    set queue {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "check: clock port $port has no net"
        }
        lappend queue [$bterm getNet]
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $::clock_nets [$net getName]]} continue
        dict set ::clock_nets [$net getName] $net
        set trunk 1
        set loads 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [$inst getName]/[[$iterm getMTerm] getName]
            lappend ::tree_pins $name
            if {![$iterm isInputSignal]} continue

            # Antenna diodes hang on the nets and drive nothing
            set drives 0
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    set drives 1
                }
            }
            if {!$drives} continue
            incr loads
            set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
            set gate_output [$inst findITerm GCLK]
            if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {$gate_output ne "NULL"} {
                set trunk 0
                if {[$gate_output getNet] ne "NULL"} {
                    lappend queue [$gate_output getNet]
                }
            } else {
                set trunk 0
                lappend ::sink_pins $name
            }
        }
        if {$trunk && $loads} {
            dict set ::trunk_nets [$net getName] $net
        }
    }
}
