# ============================================================================
# pnr.mk : place-and-route executable for the layout stages
# ============================================================================

# Takes OpenROAD's Tcl; -exit ends the session after the script
PNR       ?= laypnr
PNR_BATCH ?= -exit
