# -----------------------------------------------------------------------------
# kasane_rpu.sdc : constraints common to every mode
# -----------------------------------------------------------------------------
# A mode file sets kasane_mode (func or shift) and kasane_grade (aged or
# fresh), then sources this file from the project root.

if {![info exists kasane_mode] || ![info exists kasane_grade]} {
    error "kasane_rpu.sdc: source it from a file in constraints/modes"
}

# Clocks
source constraints/clocks_$kasane_mode.sdc

# Static test controls
source constraints/test_$kasane_mode.sdc

# Ports by interface
source constraints/ports.sdc
source constraints/ports_$kasane_mode.sdc

# Crossings and asynchronous inputs
source constraints/exceptions.sdc

# Grade, written from the kit by flow/grade.tcl at build time
source build/kasane_rpu/grade/derate_$kasane_grade.sdc
source build/kasane_rpu/grade/transition.sdc
