# -----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by location
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
load_stage 4_global

set scan_masters [dict values $scan(swap)]
set band [dbu $scan(band)]

# =============================================================================
# Flops by clock domain
# =============================================================================

set domain_of {}
foreach {clock chains} $scan(chains) {
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] getName] ni $scan_masters} continue
        if {[dict exists $domain_of $inst]} {
            error "scan: [$inst getName] is clocked by [dict get $domain_of $inst] and $clock"
        }
        dict set domain_of $inst $clock
    }
}
set unclocked 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters && ![dict exists $domain_of $inst]} {
        incr unclocked
        puts "scan: [$inst getName] is on no chain clock"
    }
}
if {$unclocked} {
    error "scan: $unclocked scan flops have no chain"
}

# A flop whose data comes from a register of another clock, or whose name
# marks it, is a synchronizer's first stage and must not end a chain.
proc is_first_stage {inst clock} {
    foreach pattern $::scan(first_stages) {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            return 1
        }
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[dict exists $::domain_of $driver] && [dict get $::domain_of $driver] ne $clock} {
                return 1
            }
        }
    }
    return 0
}

# =============================================================================
# Order
# =============================================================================

# Serpentine through horizontal bands: west to east, then back, one band
# above the other; the chains of a clock are equal slices of that path.
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $iterm connect $net
    }
    return $net
}

# The tie cell (and any buffers after it) that held a scan output low goes.
proc free_port_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            set input_net ""
            foreach pin [$driver getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                    set input_net [$pin getNet]
                }
            }
            odb::dbInst_destroy $driver
            if {$input_net ne "" && [llength [$input_net getITerms]] == 1 && [llength [$input_net getBTerms]] == 0} {
                free_port_net $input_net
                odb::dbNet_destroy $input_net
            }
        }
    }
}

# =============================================================================
# Stitch
# =============================================================================

set buffer_master [[ord::get_db] findMaster $scan(out_buffer)]
set report {}
set order {}
foreach {clock chains} $scan(chains) {
    set flops {}
    dict for {inst flop_clock} $domain_of {
        if {$flop_clock eq $clock} {
            lappend flops $inst
        }
    }
    set path [serpentine $flops $band]
    set count [llength $chains]
    set total [llength $path]
    for {set index 0} {$index < $count} {incr index} {
        set chain [lindex $chains $index]
        set first [expr {$total * $index / $count}]
        set last [expr {$total * ($index + 1) / $count - 1}]
        set members [lrange $path $first $last]
        if {[llength $members] == 0} {
            error "scan: chain $chain on $clock is empty"
        }

        # Move a synchronizer's first stage away from the tail
        set tail_at [expr {[llength $members] - 1}]
        while {$tail_at > 0 && [is_first_stage [lindex $members $tail_at] $clock]} {
            incr tail_at -1
        }
        if {[is_first_stage [lindex $members $tail_at] $clock]} {
            error "scan: chain $chain holds only first stages"
        }
        set tail [lindex $members $tail_at]
        set members [concat [lreplace $members $tail_at $tail_at] [list $tail]]

        set scan_in [[block] findBTerm "scan_in\[$chain\]"]
        set scan_out [[block] findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "scan: ports of chain $chain are missing"
        }
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create [block] "scan_in\[$chain\]"]
            $scan_in connect $previous
        }
        foreach inst $members {
            [$inst findITerm SCD] connect $previous
            set previous [net_of [$inst findITerm Q] "scan_q_[$inst getId]"]
        }

        set out_net [$scan_out getNet]
        free_port_net $out_net
        set buffer [odb::dbInst_create [block] $buffer_master "scan_out_buffer_$chain"]
        lassign [$tail getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $out_net
        lappend report [format "scan: chain %d on %s, %d flops, head %s, tail %s" \
            $chain $clock [llength $members] [[lindex $members 0] getName] [$tail getName]]
        dict set order $chain [list $clock $members]
    }
}
global_connect
check_supplies 0
puts [join $report \n]

source_hook scan_stitch
save_stage 5_stitch
write_verilog [file dirname $stage_dir]/5_stitch.v

# =============================================================================
# Chain order
# =============================================================================

# A scan DEF as test tools read it. The partition of a chain is its clock,
# and the flop names are those of the layout's components.
set order_file [file dirname $stage_dir]/5_stitch_scan.def
set out [open $order_file w]
puts $out "# Scan chain order, written by flow/scan_stitch.tcl"
puts $out "VERSION 5.8 ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DESIGN $top ;"
puts $out ""
puts $out "SCANCHAINS [dict size $order] ;"
foreach chain [lsort -integer [dict keys $order]] {
    lassign [dict get $order $chain] clock members
    puts $out "- chain_$chain"
    puts $out "  + PARTITION $clock"
    puts $out "  + COMMONSCANPINS ( IN SCD ) ( OUT Q )"
    puts $out "  + START PIN scan_in\[$chain\]"
    puts $out "  + ORDERED"
    foreach inst $members {
        puts $out "      [$inst getName]"
    }
    puts $out "  + STOP PIN scan_out\[$chain\] ;"
}
puts $out "END SCANCHAINS"
puts $out ""
puts $out "END DESIGN"
close $out
puts "scan: chain order of [dict size $order] chains in $order_file"
