# -----------------------------------------------------------------------------
# func_fresh.sdc : functional mode, fresh, release 2.1
# -----------------------------------------------------------------------------

set kasane_mode  func
set kasane_grade fresh
source constraints/kasane_rpu.sdc
source constraints/release_2_1/fix_credit.sdc
