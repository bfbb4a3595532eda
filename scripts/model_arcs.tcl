# -----------------------------------------------------------------------------
# model_arcs.tcl : port arcs of the flat netlist or of a model
# -----------------------------------------------------------------------------
# openroad -no_init -exit scripts/model_arcs.tcl, from the project root, with
# FLOW_SETTINGS, ARCS_SIDE (flat or model), ARCS_MODE, ARCS_NETLIST and
# ARCS_OUT set; the flat side also needs ARCS_CORNER, ARCS_SPEF and
# ARCS_SDC, the model side ARCS_MODEL and ARCS_ABSTRACT

source [file join [file dirname [info script]] corner_views.tcl]
foreach name {ARCS_SIDE ARCS_MODE ARCS_NETLIST ARCS_OUT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        error "arcs: $name is not set"
    }
}
set side $env(ARCS_SIDE)
set top kasane_rpu
if {$side ni {flat model}} {
    error "arcs: ARCS_SIDE must be flat or model, not $side"
}
foreach name [expr {$side eq "flat" ? {ARCS_CORNER ARCS_SPEF ARCS_SDC} : {ARCS_MODEL ARCS_ABSTRACT}}] {
    if {![info exists env($name)] || $env($name) eq ""} {
        error "arcs: $name is not set"
    }
}

proc read_text {path} {
    if {![file readable $path]} {
        error "arcs: cannot read $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# =============================================================================
# Design
# =============================================================================

# The model side reads the abstract and the model alone
if {$side eq "flat"} {
    read_corner_views $env(ARCS_CORNER)
} else {
    foreach file [list $env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $env(ARCS_ABSTRACT) $env(ARCS_MODEL)] {
        if {![file readable $file]} {
            error "arcs: cannot read $file"
        }
    }
    read_lef $env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
    read_lef $env(ARCS_ABSTRACT)
    read_liberty $env(ARCS_MODEL)
}

# Ports of the flat netlist's top module, as {direction range name}
set ports {}
foreach line [split [read_text $env(ARCS_NETLIST)] \n] {
    if {[regexp {^\s*wire\s} $line]} break
    if {[regexp {^\s*(input|output)\s*(\[[0-9]+:[0-9]+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
        lappend ports [list $direction $range $name]
    }
}
if {[llength $ports] == 0} {
    error "arcs: no ports in $env(ARCS_NETLIST)"
}

if {$side eq "flat"} {
    read_verilog $env(ARCS_NETLIST)
    link_design $top
    read_spef $env(ARCS_SPEF)
} else {
    # One instance of the model cell behind the block's own ports
    set wrapper [file rootname $env(ARCS_OUT)].wrapper.v
    set channel [open $wrapper w]
    puts $channel "module ${top}_model ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
        lassign $port direction range name
        puts $channel "  $direction $range $name;"
    }
    puts $channel "  $top u_model ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design ${top}_model
}

# =============================================================================
# Constraints
# =============================================================================

# The flat side reads the model's own constraints. The model side gets the
# clocks, the static test controls and the outside load, and no derates,
# because the model holds them already.
# Asynchronous clocks have no common period, which is expected here
suppress_message STA 1010

set ::clock_tree_built 1
if {$side eq "flat"} {
    read_sdc $env(ARCS_SDC)
} else {
    set kasane_mode [lindex [split $env(ARCS_MODE) _] 0]
    source constraints/clocks_$kasane_mode.sdc
    source constraints/test_$kasane_mode.sdc
    set_load 0.020 [all_outputs]
}
set_propagated_clock [all_clocks]

# =============================================================================
# Probes
# =============================================================================

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set clock_ports {}
foreach clock $clocks {
    foreach source [[lindex [get_clocks $clock] 0] sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    lappend data_inputs $port
}

# The model side has no port delays, so every input starts at a zero delay
# from each clock there.
if {$side eq "model"} {
    foreach clock $clocks {
        set_input_delay 0.0 -clock [get_clocks $clock] -add_delay $data_inputs
    }
}

set rows {}
proc row {kind port clock edge bound value} {
    lappend ::rows [format "%s\t%s\t%s\t%s\t%s\t%.4f" $kind $port $clock $edge $bound $value]
}

# Setup and hold of each input, per capture clock: the data delay from the
# port, less the capture clock's latency, plus the check, the worst over
# every register and macro pin. The data delay counts from the port's own
# arrival, so the port delays of the constraints drop out.
foreach port $data_inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach delay {max min} {
            set worst {}
            foreach end [find_timing_paths -${edge}_from $port -path_delay $delay \
                             -group_path_count 1000000 -endpoint_path_count 1] {
                set target [$end target_clk]
                if {$target eq "NULL" || $target eq ""} continue
                set clock [get_name $target]
                set path [$end path]
                set data [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[$path start_path] arrival]]}]
                set latency [sta::time_sta_ui [$end target_clk_delay]]
                set margin  [sta::time_sta_ui [$end margin]]
                if {$delay eq "max"} {
                    set value [expr {$data - $latency + $margin}]
                } else {
                    set value [expr {$latency - $data + $margin}]
                }
                if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} {
                    dict set worst $clock $value
                }
            }
            dict for {clock value} $worst {
                row [expr {$delay eq "max" ? "setup" : "hold"}] $name $clock $edge $delay $value
            }
        }
    }
}

# Clock to output, per launching clock edge and output edge, from the
# arrivals at the port, which exceptions at the port do not change
foreach port [all_outputs] {
    set name [get_full_name $port]
    with_output_to_variable text [list report_arrival -digits 6 $port]
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^\((\S+) ([\^v])\)((?: [rf] \S+:\S+)+)\s*$} $line -> clock launch pairs]} {
            error "arcs: cannot read '$line' for $name"
        }
        if {$clock ni $clocks} {
            error "arcs: unknown clock $clock at $name"
        }
        set launch [expr {$launch eq "^" ? "rise" : "fall"}]
        foreach {mark times} [string trim $pairs] {
            lassign [split $times :] early late
            if {![string is double -strict $early] || ![string is double -strict $late]} {
                error "arcs: cannot read '$line' for $name"
            }
            set edge [expr {$mark eq "r" ? "rise" : "fall"}]
            row output $name $clock $launch/$edge min $early
            row output $name $clock $launch/$edge max $late
        }
    }
}

# Insertion delay of each clock, macro clock pins included
with_output_to_variable text [list report_clock_latency -include_internal_latency -digits 6]
foreach clock $clocks {
    set at [string first "Clock $clock" $text]
    if {$at < 0} {
        error "arcs: no latency reported for $clock"
    }
    set rest [string range $text $at end]
    foreach {edge heading} {rise {rise -> rise} fall {fall -> fall}} {
        set start [string first $heading $rest]
        if {$start < 0 || ![regexp -start $start {\n-+\n\s*(\S+)\s+(\S+)\s+latency\n} $rest -> early late]
            || ![string is double -strict $early] || ![string is double -strict $late]} {
            error "arcs: cannot read the $heading latency of $clock"
        }
        row insertion $clock $clock $edge min $early
        row insertion $clock $clock $edge max $late
    }
}

set channel [open $env(ARCS_OUT) w]
puts $channel "kind\tport\tclock\tedge\tbound\tvalue"
puts $channel [join $rows \n]
close $channel
puts "arcs: [llength $rows] arcs of the $side side in $env(ARCS_OUT)"
