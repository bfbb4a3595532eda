# -----------------------------------------------------------------------------
# func_aged.sdc : functional mode, end of life, release 2.1
# -----------------------------------------------------------------------------

set kasane_mode  func
set kasane_grade aged
source constraints/kasane_rpu.sdc
source constraints/release_2_1/fix_credit.sdc
