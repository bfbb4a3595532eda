# -----------------------------------------------------------------------------
# shift_fresh.sdc : timing models, scan shift mode, fresh
# -----------------------------------------------------------------------------

set kasane_mode  shift
set kasane_grade fresh
source constraints/views/kasane_rpu_views.sdc
