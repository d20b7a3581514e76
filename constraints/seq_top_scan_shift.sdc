# ============================================================================
# seq_top_scan_shift.sdc : top in scan shift
# ============================================================================

set mode scan_shift

source [file join [file dirname [info script]] seq_top.sdc]
