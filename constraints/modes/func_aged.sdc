# -----------------------------------------------------------------------------
# func_aged.sdc : functional mode, end of life
# -----------------------------------------------------------------------------

set kasane_mode  func
set kasane_grade aged
source constraints/kasane_rpu.sdc
