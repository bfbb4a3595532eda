# -----------------------------------------------------------------------------
# weak_clock_root.tcl : final DEF with one clock net driven by buf_1
# -----------------------------------------------------------------------------
# openroad -exit tests/cases/weak_clock_root.tcl, with FLOW_DEF and FAULT_DEF set

set settings [file normalize [file join [file dirname [info script]] ../../flow/settings]]
source $settings/floorplan.tcl
source $settings/grade.tcl
source $settings/grid.tcl
source $settings/route.tcl

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_lef $platform/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

read_def $env(FLOW_DEF)
set block [ord::get_db_block]

# =============================================================================
# Buffer to weaken
# =============================================================================

# Half the perimeter of the box around a net's pins
proc pin_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# The clock buffer is taken that drives the widest net among those fed by
# a narrower net, which keeps the rerouted area small. Nets with the trunk
# rule are left out, because the global router finds no room for that rule.
set weakest ""
set widest 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] eq "sg13g2_buf_1"} continue
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    if {$input eq "NULL" || $output eq "NULL"} continue
    set nets [list [$input getNet] [$output getNet]]
    if {"NULL" in $nets} continue
    set ruled 0
    foreach net $nets {
        if {[$net getNonDefaultRule] ne "NULL"} {
            set ruled 1
        }
    }
    if {$ruled} continue
    set span [pin_span [lindex $nets 1]]
    if {[pin_span [lindex $nets 0]] < $span && $span > $widest} {
        set widest $span
        set weakest $inst
        set weak_nets $nets
    }
}
if {$weakest eq ""} {
    error "fault: no clock buffer without the trunk rule found"
}
set strong_master [[$weakest getMaster] getName]

# =============================================================================
# Swap and global routes
# =============================================================================

# The cell keeps its origin. Its pins move, so the wires of both nets are
# destroyed and routed again, as in a metal ECO. The global router is
# given the two nets alone, because its incremental mode left some of
# these clock nets without a route.
remove_fillers
$weakest swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
foreach net $weak_nets {
    odb::dbWire_destroy [$net getWire]
    grt::add_net_to_route $net
}

set_routing_layers -signal $floorplan(route_bottom)-$floorplan(route_top) \
    -clock [lindex $grade(trunk_layers) 0]-[lindex $grade(trunk_layers) end]
foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route
foreach net $weak_nets {
    if {[llength [$net getGuides]] == 0} {
        error "fault: [$net getName] has no global route"
    }
}

# =============================================================================
# Other wires out of the router's way
# =============================================================================

# The detailed router reads every routed net, and on this layout it stops
# with DRT-1231 on pins of nets that the edit does not touch. Every other
# wire is therefore detached for the detailed route. Nets that come near
# the edit are copied to special wires first, so that the router keeps
# clear of them without routing them. The copies leave out the wires'
# small patch rectangles.

# Box around a net's terminals
proc term_box {net} {
    set xs {}
    set ys {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                 [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Wire of a net copied to a special wire, and the net made special
proc copy_to_special {net} {
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set point [odb::dbWirePathShape_point_get $path_shape]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
    }
    odb::delete_dbWirePathShape $path_shape
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathItr $paths
    $net setSpecial
    return $swire
}

# Pins of both nets with a margin of 20 um
set margin [expr {20 * [$block getDbUnitsPerMicron]}]
lassign [term_box [lindex $weak_nets 0]] x0 y0 x1 y1
lassign [term_box [lindex $weak_nets 1]] x2 y2 x3 y3
set edit_box [list [expr {min($x0, $x2) - $margin}] [expr {min($y0, $y2) - $margin}] \
                   [expr {max($x1, $x3) + $margin}] [expr {max($y1, $y3) + $margin}]]

set detached {}
set specials {}
foreach net [$block getNets] {
    if {$net in $weak_nets || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    lassign [term_box $net] x0 y0 x1 y1
    lassign $edit_box x2 y2 x3 y3
    if {$x0 <= $x3 && $x2 <= $x1 && $y0 <= $y3 && $y2 <= $y1} {
        lappend specials $net [copy_to_special $net]
    }
    set wire [$net getWire]
    $wire detach
    lappend detached $net $wire
}
puts "fault: [expr {[llength $specials] / 2}] nets near the edit kept as special wires,\
    [expr {[llength $detached] / 2}] wires detached"

# =============================================================================
# Detailed routes
# =============================================================================

set drc_report [file rootname $env(FAULT_DEF)].drc.rpt
detailed_route -output_drc $drc_report \
    -or_seed $route(seed) \
    -droute_end_iter $route(end_iteration) \
    -verbose 1

# Other wires back in place
foreach {net swire} $specials {
    odb::dbSWire_destroy $swire
    $net clearSpecial
}
foreach {net wire} $detached {
    if {[$net getWire] ne "NULL"} {
        error "fault: the router wired [$net getName]"
    }
    $wire attach $net
}

# Fill and supply pins
filler_placement $route(fill_cells)
foreach pattern $grid(power_pins) {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern $pattern -power
}
foreach pattern $grid(ground_pins) {
    add_global_connection -net VSS -inst_pattern .* -pin_pattern $pattern -ground
}
global_connect

# =============================================================================
# Checks
# =============================================================================

set channel [open $drc_report r]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$markers > 0} {
    error "fault: the new routes leave $markers violations, see $drc_report"
}
foreach net $weak_nets {
    if {[$net getWire] eq "NULL"} {
        error "fault: [$net getName] has no wire"
    }
}

puts [format "fault: %s from %s to sg13g2_buf_1, output net %s over %.1f um, routed again" \
    [$weakest getName] $strong_master [[lindex $weak_nets 1] getName] [expr {$widest / 1000.0}]]
write_def $env(FAULT_DEF)
