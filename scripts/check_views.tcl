# -----------------------------------------------------------------------------
# check_views.tcl : keep-out, ports and area of the hand-off views
# -----------------------------------------------------------------------------
# tclsh scripts/check_views.tcl, with FLOW_SETTINGS, FLOW_OUTLINE, FLOW_TOP,
# VIEWS_LEF and VIEWS_DIR set, from the project root

foreach name {FLOW_SETTINGS FLOW_OUTLINE FLOW_TOP VIEWS_LEF VIEWS_DIR} {
    if {![info exists env($name)] || $env($name) eq ""} {
        error "check: $name is not set"
    }
}
foreach file [list $env(FLOW_SETTINGS)/floorplan.tcl $env(FLOW_SETTINGS)/views.tcl $env(FLOW_SETTINGS)/grade.tcl \
                  $env(FLOW_OUTLINE) $env(VIEWS_LEF)] {
    if {![file readable $file]} {
        error "check: cannot read $file"
    }
}
source $env(FLOW_SETTINGS)/floorplan.tcl
source $env(FLOW_SETTINGS)/views.tcl
source $env(FLOW_SETTINGS)/grade.tcl
source $env(FLOW_OUTLINE)
set top $env(FLOW_TOP)
set failures 0

proc result {name ok detail} {
    puts [format "check %-12s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# =============================================================================
# Abstract
# =============================================================================

# Every RECT and POLYGON of the macro, as {owner layer x1 y1 x2 y2}, where
# the owner is OBS or the pin's name; a polygon counts as its bounding box.
set shapes {}
set pins {}
set size {}
set owner ""
set layer ""
set in_macro 0
set statement ""
foreach line [split [read_text $env(VIEWS_LEF)] \n] {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    set first [lindex $words 0]
    if {$statement ne ""} {
        append statement " $line"
        if {[string match *\; $line]} {
            set words [regexp -all -inline {\S+} $statement]
            set first [lindex $words 0]
            set statement ""
        } else {
            continue
        }
    } elseif {$in_macro && $first eq "POLYGON" && ![string match *\; $line]} {
        set statement $line
        continue
    }
    if {$first eq "MACRO"} {
        set in_macro [expr {[lindex $words 1] eq $top}]
        continue
    }
    if {!$in_macro} continue
    switch -- $first {
        SIZE {
            set size [list [lindex $words 1] [lindex $words 3]]
        }
        PIN {
            set owner [lindex $words 1]
            lappend pins $owner
        }
        OBS {
            set owner OBS
        }
        LAYER {
            set layer [lindex $words 1]
        }
        RECT - POLYGON {
            set numbers [lsearch -all -inline -regexp [lrange $words 1 end] {^-?[0-9.]+$}]
            if {[lindex $words 1] eq "MASK"} {
                set numbers [lrange $numbers 1 end]
            }
            if {[llength $numbers] < 4 || [llength $numbers] % 2} {
                error "check: cannot read '$line' in $env(VIEWS_LEF)"
            }
            set xs {}
            set ys {}
            foreach {x y} $numbers {
                lappend xs $x
                lappend ys $y
            }
            lappend shapes [list $owner $layer \
                [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
        }
        END {
            if {[lindex $words 1] eq $top} {
                set in_macro 0
            }
        }
    }
}
if {[llength $size] != 2 || [llength $pins] == 0} {
    error "check: no macro $top with a size and pins in $env(VIEWS_LEF)"
}

# Outline from the settings, and the keep-out as the floorplan check
# computes it: the core's north-east square, out to the die edge.
set die_width  [expr {$outline(core_width) + 2 * $floorplan(margin_x)}]
set die_height [expr {$outline(core_height) + 2 * $floorplan(margin_y)}]
lassign $size width height
result outline [expr {abs($width - $die_width) < 0.005 && abs($height - $die_height) < 0.005}] \
    "LEF size $width x $height um, outline [format %.2f $die_width] x [format %.2f $die_height] um"

set side [expr {$floorplan(keepout_share) * $outline(core_height)}]
set core_east  [expr {$floorplan(margin_x) + $outline(core_width)}]
set core_north [expr {$floorplan(margin_y) + $outline(core_height)}]
set keepout [list [expr {$core_east - $side}] [expr {$core_north - $side}] $die_width $die_height]

set obstructions 0
set inside {}
foreach shape $shapes {
    lassign $shape owner layer x1 y1 x2 y2
    if {$owner eq "OBS"} {
        incr obstructions
    }
    if {[overlaps [list $x1 $y1 $x2 $y2] $keepout]} {
        lappend inside "[expr {$owner eq "OBS" ? "OBS" : "pin $owner"}] $layer ($x1 $y1 $x2 $y2)"
    }
}
result keepout [expr {[llength $inside] == 0}] \
    [format "%d obstructions and %d pin shapes against the keep-out (%.3f %.3f %.3f %.3f); inside: %d %s" \
        $obstructions [expr {[llength $shapes] - $obstructions}] {*}$keepout [llength $inside] [lrange $inside 0 3]]

set supplies [lsearch -all -inline -regexp $pins {^(VDD|VSS)$}]
set signals [lsearch -all -inline -not -regexp $pins {^(VDD|VSS)$}]
set wanted 0
foreach {edge count} $floorplan(pin_count) {
    incr wanted $count
}
result pins [expr {[llength $signals] == $wanted && [llength $supplies] == 2}] \
    "[llength $signals] signal pins, wanted $wanted; supply pins: $supplies"

# =============================================================================
# Timing models
# =============================================================================

# Every model has the abstract's signal pins, the outline's area and its
# corner's voltage and temperature, and the clock insertion delay rises
# from the fast to the slow corner.
set area [expr {$width * $height}]
set faults {}
set models 0
set corners [dict keys $views(corners)]
foreach mode $views(modes) {
    set insertion {}
    foreach corner $corners {
        set path $env(VIEWS_DIR)/${top}_${mode}_$corner.lib
        if {![file readable $path]} {
            lappend faults "$path missing"
            continue
        }
        set text [read_text $path]
        if {![regexp {cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> cell] || $cell ne $top} {
            lappend faults "[file tail $path] has no cell $top"
            continue
        }
        incr models
        if {![regexp -line {^\s*area\s*:\s*([0-9.eE+-]+)} $text -> lib_area] || abs($lib_area - $area) > 1.0} {
            lappend faults "[file tail $path] area [expr {[info exists lib_area] ? $lib_area : "none"}]"
        }
        set lib_pins [lsort [regsub -all {"} [regexp -all -line -inline {^\s*pin\s*\(\s*"?[^")]+"?\s*\)} $text] {}]]
        set names {}
        foreach item $lib_pins {
            if {[regexp {pin\s*\(\s*([^)\s]+)\s*\)} $item -> pin]} {
                lappend names $pin
            }
        }
        set missing {}
        foreach pin $signals {
            if {$pin ni $names} {
                lappend missing $pin
            }
        }
        set extra {}
        foreach pin $names {
            if {$pin ni $signals} {
                lappend extra $pin
            }
        }
        if {[llength $missing] || [llength $extra]} {
            lappend faults "[file tail $path] lacks [lrange $missing 0 3] and adds [lrange $extra 0 3]"
        }

        # Voltage and temperature of the corner's cell library
        regexp {_([0-9]+)p([0-9]+)V_(m?)([0-9]+)C$} [dict get $views(corners) $corner cells] -> volts decimals minus degrees
        set voltage "$volts.$decimals"
        set temperature [expr {$minus eq "m" ? -$degrees : $degrees}]
        if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.eE+-]+)} $text -> lib_voltage] || abs($lib_voltage - $voltage) > 0.001
            || ![regexp -line {^\s*nom_temperature\s*:\s*([0-9.eE+-]+)} $text -> lib_temperature] || abs($lib_temperature - $temperature) > 0.1} {
            lappend faults "[file tail $path] not at $voltage V and $temperature C"
        }

        # Slew limit of every pin within the grade's, the clock limit on
        # clock pins
        set pin ""
        set clock 0
        set limited 0
        foreach line [split $text \n] {
            if {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
                set clock 0
            } elseif {[regexp {^\s*clock\s*:\s*true\s*;} $line]} {
                set clock 1
            } elseif {$pin ne "" && [regexp {^\s*max_transition\s*:\s*([0-9.eE+-]+)\s*;} $line -> limit]} {
                set wanted [expr {$clock ? $grade(max_transition_clock) : $grade(max_transition_data)}]
                if {$limit > $wanted + 1e-6} {
                    lappend faults "[file tail $path] $pin slew limit $limit over $wanted"
                }
                incr limited
            }
        }
        if {$limited < [llength $signals]} {
            lappend faults "[file tail $path] has slew limits on $limited of [llength $signals] pins"
        }

        # First entry of the late insertion delay of pix_clk, looked for
        # between its pin and the next pin
        set delay ""
        if {[regexp -indices {pin\s*\(\s*"?pix_clk"?\s*\)} $text clock_at]} {
            set start [lindex $clock_at 1]
            set end [string length $text]
            if {[regexp -indices -start $start {\n\s*(pin|bus)\s*\(} $text next_at]} {
                set end [lindex $next_at 0]
            }
            set clock_pin [string range $text $start $end]
            set at [string first max_clock_tree_path $clock_pin]
            if {$at >= 0} {
                regexp -start $at {values\s*\(\s*"\s*([0-9.eE+-]+)} $clock_pin -> delay
            }
        }
        if {$delay ne ""} {
            lappend insertion $corner $delay
        } else {
            lappend faults "[file tail $path] has no clock tree delay for pix_clk"
        }
    }
    if {[llength $insertion] == 2 * [llength $corners]} {
        set previous ""
        foreach corner [lreverse $corners] {
            set delay [dict get $insertion $corner]
            if {$previous ne "" && $delay <= $previous} {
                lappend faults "$mode: pix_clk insertion at $corner ($delay ns) not above the faster corner ($previous ns)"
            }
            set previous $delay
        }
    }
    puts "check: $mode pix_clk insertion delay by corner (ns): $insertion"
}
set wanted_models [expr {[llength $views(modes)] * [llength $corners]}]
result liberty [expr {[llength $faults] == 0 && $models == $wanted_models}] \
    [format "%d of %d models with the LEF's %d pins, %.0f um2 and their corners; faults: %d %s" \
        $models $wanted_models [llength $signals] $area [llength $faults] [lrange $faults 0 3]]

# =============================================================================
# Model constraints
# =============================================================================

# The model constraints source the files of every mode except the port
# drivers, and no file that they source sets a driving cell.
proc sourced {path} {
    set files {}
    foreach {line file} [regexp -all -line -inline {^\s*source\s+(\S+)} [read_text $path]] {
        lappend files $file
    }
    return $files
}
set common [sourced constraints/kasane_rpu.sdc]
set views_common [sourced constraints/views/kasane_rpu_views.sdc]
set left_out {}
foreach file $common {
    if {$file ni $views_common} {
        lappend left_out $file
    }
}
set added {}
foreach file $views_common {
    if {$file ni $common} {
        lappend added $file
    }
}
set drivers {}
foreach kasane_mode {func shift} {
    foreach kasane_grade {aged fresh} {
        foreach file [concat constraints/views/kasane_rpu_views.sdc [subst $views_common]] {
            if {![file readable $file]} {
                lappend drivers "$file missing"
            } elseif {[regexp -line {^\s*set_driving_cell} [read_text $file]]} {
                lappend drivers $file
            }
        }
    }
}
set drivers [lsort -unique $drivers]
result constraints [expr {$left_out eq "constraints/ports.sdc" && [llength $added] == 0 && [llength $drivers] == 0}] \
    "left out of the mode files: $left_out; added: [llength $added] $added; driving cells in: [llength $drivers] $drivers"

if {$failures} {
    error "check: $failures checks failed"
}
puts "check: all passed"
