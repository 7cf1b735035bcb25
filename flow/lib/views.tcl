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
read_spef $out_dir/$view_stage.spef
write_timing_model -library_name ${design_name}_$view -cell_name $design_name \
  $view_dir/${design_name}_$view.lib
