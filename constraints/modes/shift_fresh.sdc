# -----------------------------------------------------------------------------
# shift_fresh.sdc : scan shift mode, fresh
# -----------------------------------------------------------------------------

set kasane_mode  shift
set kasane_grade fresh
source constraints/kasane_rpu.sdc
