# -----------------------------------------------------------------------------
# func_fresh.sdc : timing models, functional mode, fresh, release 2.1
# -----------------------------------------------------------------------------

set kasane_mode  func
set kasane_grade fresh
source constraints/views/kasane_rpu_views.sdc
source constraints/release_2_1/fix_credit.sdc
