# ============================================================================
# seq_top_func_fast.sdc : top with the core on osc_fast
# ============================================================================

set mode func_fast

source [file join [file dirname [info script]] seq_top.sdc]
