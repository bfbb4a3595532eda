# -----------------------------------------------------------------------------
# func_aged.sdc : timing models, functional mode, end of life
# -----------------------------------------------------------------------------

set kasane_mode  func
set kasane_grade aged
source constraints/views/kasane_rpu_views.sdc
