# ==========================================================================
# cts.tcl : clock tree, then setup and hold repair at both corners
# ==========================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

load_stage_corners 6_stitch {slow fast}
read_constraints
set_routing_layers -signal $SIGNAL_LAYERS
set_dont_use $DONT_USE_CELLS

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# A level with a tree script of its own builds its trees there, with the
# design and the constraints loaded. The others get one tree, balanced by
# the tree builder's own options from the tool set-up, because a builder
# that spends skew on timing clocks the SRAMs early.
estimate_parasitics -placement
if {$::env(TREE_SCRIPT) ne ""} {
  source $::env(TREE_SCRIPT)
} else {
  clock_tree_synthesis \
    -buf_list             $CTS_BUFFERS \
    -root_buf             $CTS_ROOT_BUFFER \
    -sink_clustering_size $CTS_CLUSTER_SIZE \
    -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
    {*}$::env(TREE_OPTIONS)
}
report_cts -out_file $build_dir/7_cts.cts.rpt

check_macro_clocks

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival once the
# tree is built, so the constraints are read again before any repair
set ::clock_tree_built 1
read_constraints_from $::env(SDC)
estimate_parasitics -placement

repair_design {*}[design_margins]
repair_timing -setup -hold -setup_margin $SETUP_MARGIN -hold_margin $HOLD_MARGIN

# Scan shift has the same tree and hold checks on every chain link, which
# the functional modes hold off by case analysis. Its constraints override
# those of func_fast line by line, so they are read over them for a hold
# repair alone and then replaced again.
read_constraints_from $::env(SHIFT_SDC)
repair_timing -hold -hold_margin $HOLD_MARGIN
read_constraints_from $::env(SDC)

free_repair_buffers
detailed_placement
check_placement -verbose -report_file_name $build_dir/7_cts.check_placement.rpt
check_macros

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
estimate_parasitics -placement
file delete -force $build_dir/7_cts.metrics
report_corners 7_cts {slow fast}
save_stage 7_cts
report_tree 7_cts {slow fast}
