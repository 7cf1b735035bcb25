# ============================================================================
# eco.tcl
# Timing repair on the routed database of a level
# ============================================================================

set ::clock_tree_built 1
load_stage_corners 6_final
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# The final stage's extraction, at both corners
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/6_final.spef
}
report_stage 7_0_before

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells before repair
# ----------------------------------------------------------------------------

# Every instance's master and place, to find what repair added, resized or
# moved. Fill comes out first and goes back in after legalization.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental

repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Only new and resized cells move: the rest are locked while legalizing.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Wires of changed cells
# ----------------------------------------------------------------------------

# A net keeps its routing unless one of its cells is new, resized or moved.
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed_cells cells changed, [dict size $changed_nets] nets to route again"

global_route -end_incremental -allow_congestion

# ----------------------------------------------------------------------------
# Detailed route, fill and final files
# ----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/7_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply

save_stage 7_eco
write_def $out_dir/7_eco.def
write_verilog $out_dir/7_eco.v
report_drc_count $report_dir/7_eco_drc.rpt

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/7_eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/7_eco.spef
}
report_clock_tree_figures $report_dir/7_eco.clock.rpt
report_stage 7_eco
