# ============================================================================
# seq_plane_func_fast.sdc : partition at the fast oscillator rate
# ============================================================================

set mode              func_fast
set core_period       6.25
set setup_uncertainty 0.2

source [file join [file dirname [info script]] seq_plane.sdc]
