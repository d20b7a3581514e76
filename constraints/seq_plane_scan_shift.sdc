# ============================================================================
# seq_plane_scan_shift.sdc : partition in scan shift
# ============================================================================

set mode              scan_shift
set core_period       40.0
set setup_uncertainty 1.0

source [file join [file dirname [info script]] seq_plane.sdc]
