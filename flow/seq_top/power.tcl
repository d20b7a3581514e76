# ==========================================================================
# power.tcl : power estimate settings of the top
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
# (run 056_power_estimate). The energy is a third above the partition's.
# The top's tree spans a die four times as wide, and its trunk to the four
# partitions takes 0.45 of its 3.77 mW.
set TREE_SINK_ENERGY    11.53
set TREE_SINK_SLEW      0.04
set TREE_CELL_PATTERNS  {clkbuf_* clkload* clk_*}
