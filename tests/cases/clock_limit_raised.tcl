# -----------------------------------------------------------------------------
# clock_limit_raised.tcl : timing model with the data slew limit on pix_clk
# -----------------------------------------------------------------------------
# tclsh tests/cases/clock_limit_raised.tcl, with MODEL and FAULT_MODEL set

foreach name {MODEL FAULT_MODEL} {
    if {![info exists env($name)] || $env($name) eq ""} {
        error "fault: $name is not set"
    }
}
set channel [open $env(MODEL) r]
set text [read $channel]
close $channel

# The first max_transition after pin("pix_clk") becomes 0.8 ns
set start [string first {pin("pix_clk")} $text]
if {$start < 0 || ![regexp -indices -start $start {max_transition\s*:\s*[0-9.eE+-]+\s*;} $text at]} {
    error "fault: no slew limit on pix_clk in $env(MODEL)"
}
set text [string replace $text {*}$at "max_transition : 0.80000;"]
set channel [open $env(FAULT_MODEL) w]
puts -nonewline $channel $text
close $channel
