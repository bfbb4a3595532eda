# -----------------------------------------------------------------------------
# shift_aged.sdc : scan shift mode, end of life
# -----------------------------------------------------------------------------

set kasane_mode  shift
set kasane_grade aged
source constraints/kasane_rpu.sdc
