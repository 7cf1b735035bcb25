# ============================================================================
# cts.tcl
# Lane tile clock tree and repair on the propagated clock
# ============================================================================

source flow/lib/stage.tcl

load_stage_corners 3_place
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M5 -clock M4-M5
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

detailed_placement
estimate_parasitics -placement
report_clock_tree_figures $report_dir/4_cts.clock.rpt
save_stage 4_1_tree
report_stage 4_1_tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_supply
estimate_parasitics -placement

report_clock_tree_figures $report_dir/4_cts.clock.rpt
save_stage 4_cts
report_stage 4_cts
