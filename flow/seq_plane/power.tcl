# ==========================================================================
# power.tcl : power estimate settings of the plane partition
# ==========================================================================

# The layout stages do not read this file, so a change here leaves the
# layouts as they are.

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# Energy of the tree for each clock transition at a sink, the slew at the
# tree's leaves, and the names that the tree builders give their cells. The
# energy is that of release 2.0's tree at sign-off over its sinks'
# transitions in the workload, and the slew its mean at the typical corner
# (run 056_power_estimate).
set TREE_SINK_ENERGY    8.54
set TREE_SINK_SLEW      0.04
set TREE_CELL_PATTERNS  {clkbuf_* clkload* clk_*}
