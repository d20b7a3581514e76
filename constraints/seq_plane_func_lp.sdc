# ============================================================================
# seq_plane_func_lp.sdc : partition at the low-current oscillator rate
# ============================================================================

set mode              func_lp
set core_period       40.0
set setup_uncertainty 1.0

source [file join [file dirname [info script]] seq_plane.sdc]
