# ============================================================================
# settings.tcl : layout settings of ECO 1 on the top
# ============================================================================

# Fill is lifted around the mux from a window of this half width (um),
# grown until it frees this many times the area of the new cells. Fill
# that the new cells do not cover is put back as it was.
set ECO_FILL_WINDOW 10.0
set ECO_FILL_RATIO  2.0

# The new cells are placed beside these
set ECO_ANCHOR {u_clkmux.*}

# Free sites on each side of a new cell
set ECO_PADDING 2

# Nets with wire on these layers within this distance (um) of a new cell
# may be moved by the router to reach the cell's pins; all others are held
set ECO_PIN_LAYERS    {Metal1 Metal2}
set ECO_PIN_CLEARANCE 1.0

# The mux's sides, their gates and oscillators, and how far a mux
# flip-flop may lie from its gate (um): the frozen ones, which include both
# enables, as in the top's tree stage, and the new ones, which are
# synchronizer stages and quiet flags that the timer times in every mode.
# Within 30 um of the gates the new cells find too few free sites.
set ECO_MUX_SIDES {
  fast  u_clkmux.u_gate_fast.u_and  osc_fast
  lp    u_clkmux.u_gate_lp.u_and    osc_lp
}
set ECO_MUX_REACH 30.0
set ECO_NEW_REACH 60.0
