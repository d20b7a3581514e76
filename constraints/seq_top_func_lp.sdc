# ============================================================================
# seq_top_func_lp.sdc : top with the core on osc_lp
# ============================================================================

set mode func_lp

source [file join [file dirname [info script]] seq_top.sdc]
