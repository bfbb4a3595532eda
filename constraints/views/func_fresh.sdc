# -----------------------------------------------------------------------------
# func_fresh.sdc : timing models, functional mode, fresh
# -----------------------------------------------------------------------------

set kasane_mode  func
set kasane_grade fresh
source constraints/views/kasane_rpu_views.sdc
