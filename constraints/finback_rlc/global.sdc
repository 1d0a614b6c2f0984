# ----------------------------------------------------------------------------
# global.sdc
# Design rules common to every mode and corner
# ----------------------------------------------------------------------------

set_max_transition 320 [current_design]
