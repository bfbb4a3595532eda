# -----------------------------------------------------------------------------
# kasane_rpu_views.sdc : constraints of the timing models
# -----------------------------------------------------------------------------
# A mode file in constraints/views sets kasane_mode and kasane_grade, then
# sources this file from the project root.

if {![info exists kasane_mode] || ![info exists kasane_grade]} {
    error "kasane_rpu_views.sdc: source it from a file in constraints/views"
}

# Clocks
source constraints/clocks_$kasane_mode.sdc

# Static test controls
source constraints/test_$kasane_mode.sdc

# Ports by interface. The driving cells of ports.sdc are left out, because
# a timing model adds the driver's delay to every arc and the chip then
# counts its own driver a second time.
set_load 0.020 [all_outputs]
source constraints/ports_$kasane_mode.sdc

# Crossings and asynchronous inputs
source constraints/exceptions.sdc

# Grade, written from the kit by flow/grade.tcl at build time
source build/kasane_rpu/grade/derate_$kasane_grade.sdc
source build/kasane_rpu/grade/transition.sdc
