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
# moved. Fill comes out first and goes back in after legalization, ahead of
# routing.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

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
filler_placement $fill_cells
global_connect

# ----------------------------------------------------------------------------
# Routing again
# ----------------------------------------------------------------------------

# Routing only the nets of changed cells stopped on pins of untouched cells
# without an access point (DRT-1231), so every signal and clock wire is
# taken out and the level is routed again from a new global route.
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed_cells
  }
}
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr routed_nets
  }
}
puts "eco: $changed_cells cells changed, $routed_nets nets to route again"

pin_access
global_route -congestion_iterations $route_iterations -allow_congestion \
  -congestion_report_file $report_dir/7_eco_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route, fill and final files
# ----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/7_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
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
