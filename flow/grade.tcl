# -----------------------------------------------------------------------------
# grade.tcl : derates, limits and trunk rule from the kit
# -----------------------------------------------------------------------------
# Usage: tclsh flow/grade.tcl OUT_DIR

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh flow/grade.tcl OUT_DIR"
    exit 2
}
set out_dir [lindex $argv 0]
source [file join [file dirname [info script]] settings grade.tcl]

if {![info exists env(PDK_ROOT)]} {
    puts stderr "grade: PDK_ROOT is not set"
    exit 1
}
set kit [file join $env(PDK_ROOT) ihp-sg13g2 libs.ref]

proc read_text {path} {
    if {![file readable $path]} {
        puts stderr "grade: cannot read $path"
        exit 1
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc fail {message} {
    puts stderr "grade: $message"
    exit 1
}

# =============================================================================
# Kit transition limits
# =============================================================================

set libraries [list \
    [file join $kit sg13g2_stdcell lib sg13g2_stdcell_slow_1p08V_125C.lib] \
    [file join $kit sg13g2_sram lib RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib] \
    [file join $kit sg13g2_sram lib RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib]]

set report {}
foreach library $libraries {
    set text [read_text $library]
    if {![regexp {time_unit\s*:\s*"1ns"} $text]} {
        fail "[file tail $library] is not in ns"
    }
    if {![regexp {default_max_transition\s*:\s*"?([0-9.]+)} $text -> default]} {
        fail "[file tail $library] has no default_max_transition"
    }
    set pin_limits [regexp -all -inline {\smax_transition\s*:\s*"?([0-9.]+)} $text]
    set tightest $default
    foreach {match value} $pin_limits {
        set tightest [expr {min($tightest, $value)}]
    }

    # The grade may only tighten: a design limit above the library default
    # would loosen every pin that relies on the default.
    foreach kind {data clock} {
        set limit $grade(max_transition_$kind)
        if {$limit > $default} {
            fail "$kind limit $limit ns loosens the default $default ns of [file tail $library]"
        }
    }
    lappend report [format "%-52s default %7.4f ns   tightest pin %7.4f ns" \
        [file tail $library] $default $tightest]
}

# =============================================================================
# Technology LEF widths and spacings
# =============================================================================

set tech_lef [file join $kit sg13g2_stdcell lef sg13g2_tech.lef]
set text [read_text $tech_lef]
set widths {}
set spacings {}
foreach layer $grade(trunk_layers) {
    if {![regexp "\nLAYER $layer\n(.*?)\nEND $layer" $text -> body]} {
        fail "$layer is missing from [file tail $tech_lef]"
    }
    if {![regexp {\n\s*WIDTH\s+([0-9.]+)\s*;} $body -> width]} {
        fail "$layer has no WIDTH"
    }

    # Plain SPACING where the layer gives one, else the first entry of the
    # parallel run length table, which is the minimum spacing.
    if {[regexp {\n\s*SPACING\s+([0-9.]+)\s*;} $body -> spacing]} {
    } elseif {[regexp {SPACINGTABLE\s+PARALLELRUNLENGTH[^\n]*\n\s*WIDTH\s+[0-9.]+\s+([0-9.]+)} $body -> spacing]} {
    } else {
        fail "$layer has no spacing"
    }
    lappend widths $layer [format %.3f [expr {$width * $grade(trunk_factor)}]]
    lappend spacings $layer [format %.3f [expr {$spacing * $grade(trunk_factor)}]]
    lappend report [format "%-52s width %6.3f um   spacing %6.3f um" $layer $width $spacing]
}

# =============================================================================
# Outputs
# =============================================================================

file mkdir $out_dir

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

set ocv_early [format %.4f [expr {1.0 - $grade(ocv)}]]
set ocv_late  [format %.4f [expr {1.0 + $grade(ocv)}]]
set aged_data  [format %.4f [expr {$ocv_late * $grade(aging_data)}]]
set aged_clock [format %.4f [expr {$ocv_late * $grade(aging_clock)}]]

foreach {grade_name late_data late_clock} [list aged $aged_data $aged_clock fresh $ocv_late $ocv_late] {
    write_file [file join $out_dir derate_$grade_name.sdc] [join [list \
        "# Written by flow/grade.tcl from the kit, $grade_name grade" \
        "set_timing_derate -early -cell_delay $ocv_early" \
        "set_timing_derate -late  -cell_delay -data  $late_data" \
        "set_timing_derate -late  -cell_delay -clock $late_clock" \
        "set_timing_derate -early -net_delay  $ocv_early" \
        "set_timing_derate -late  -net_delay  $ocv_late" \
        ""] \n]
}

write_file [file join $out_dir transition.sdc] [join [list \
    "# Written by flow/grade.tcl from the kit" \
    "set_max_transition $grade(max_transition_data) \[current_design\]" \
    "set_max_transition -clock_path $grade(max_transition_clock) \[all_clocks\]" \
    ""] \n]

write_file [file join $out_dir clock_trunk_rule.tcl] [join [list \
    "# Written by flow/grade.tcl from the kit" \
    "set clock_trunk_rule $grade(trunk_rule)" \
    "set clock_trunk_layers {$grade(trunk_layers)}" \
    "create_ndr -name $grade(trunk_rule) -width {$widths} -spacing {$spacings}" \
    ""] \n]

lappend report "aged late derate   data $aged_data   clock $aged_clock   early $ocv_early"
lappend report "fresh late derate  $ocv_late   early $ocv_early   nets $ocv_early / $ocv_late"
lappend report "trunk rule $grade(trunk_rule)   width {$widths}   spacing {$spacings}"
write_file [file join $out_dir grade.txt] "[join $report \n]\n"
puts [join $report \n]
