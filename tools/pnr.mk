# ============================================================================
# pnr.mk : place-and-route executable for the layout stages
# ============================================================================

# Takes OpenROAD's Tcl; -exit ends the session after the script
PNR       ?= laypnr
PNR_BATCH ?= -exit

# Tree builder options beyond OpenROAD's, per level: the skew bound keeps
# the builder from spending skew on timing
PNR_TREE_OPTIONS_seq_plane ?= -max_skew 0.15 -useful_skew 0
PNR_TREE_OPTIONS_seq_top   ?= -max_skew 0.10
