# ============================================================================
# views.tcl
# Abstract LEF and one corner's Liberty view of a level
# ============================================================================

source flow/lib/stage.tcl

set view      $::env(VIEW)
if {[info exists ::env(VIEW_STAGE)]} {
  set view_stage $::env(VIEW_STAGE)
}
set view_dir  $out_dir/views
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$view eq "lef"} {
  read_db $out_dir/$view_stage.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
  exit
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# One corner per session: with several loaded, a fast view takes the slow
# clock-to-output arcs.
load_stage $view_stage $view

# write_timing_model counts a port's driving cell into every arc, so the
# constraints are read with their port driver set to none.
set port_driver ""
set ::clock_tree_built 1
read_constraints
# An early view of a stage before routing (the top's floorplan and tree
# start from it) takes placement parasitics, and says so by its folder; a
# routed stage without its SPEF is an error.
if {[info exists ::env(VIEW_PARASITICS)] && $::env(VIEW_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $out_dir/$view_stage.spef
}
write_timing_model -library_name ${design_name}_$view -cell_name $design_name \
  $view_dir/${design_name}_$view.lib
