# -----------------------------------------------------------------------------
# shift_aged.sdc : timing models, scan shift mode, end of life
# -----------------------------------------------------------------------------

set kasane_mode  shift
set kasane_grade aged
source constraints/views/kasane_rpu_views.sdc
