# -----------------------------------------------------------------------------
# shift_aged.sdc : timing models, scan shift mode, end of life, release 2.1
# -----------------------------------------------------------------------------

set kasane_mode  shift
set kasane_grade aged
source constraints/views/kasane_rpu_views.sdc
source constraints/release_2_1/fix_credit.sdc
