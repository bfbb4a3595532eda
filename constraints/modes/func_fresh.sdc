# -----------------------------------------------------------------------------
# func_fresh.sdc : functional mode, fresh
# -----------------------------------------------------------------------------

set kasane_mode  func
set kasane_grade fresh
source constraints/kasane_rpu.sdc
