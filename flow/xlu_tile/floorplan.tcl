# ============================================================================
# floorplan.tcl
# Square lane tile at its target utilization
# ============================================================================

source flow/lib/stage.tcl

read_platform_lefs
read_corner ss
read_verilog $out_dir/1_synth.v
link_design $design_name

# scan flops
source flow/lib/scan_swap.tcl

# ----------------------------------------------------------------------------
# Tile size
# ----------------------------------------------------------------------------

set block      [ord::get_db_block]
set cell_area  0.0
foreach inst [$block getInsts] {
  set master    [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# The core side is a whole number of rows, which is also a whole number of
# sites, so that rows and the site grid close on every edge.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set row_height  [ord::dbu_to_microns [$site getHeight]]
set core_side   [expr {ceil(sqrt($cell_area * $placement_growth / $utilization) / $row_height) * $row_height}]
set die_side    [expr {$core_side + 2 * $core_margin}]

puts [format "floorplan: cell area %.1f um2, core %.3f um square, die %.3f um square" \
  $cell_area $core_side $die_side]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_side}] [expr {$core_margin + $core_side}]]
source $make_tracks

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Taps every 25 um in each row, staggered by the tool, keep every cell well
# within the kit's 30 um of a tap.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

save_stage 2_1_floorplan
read_constraints
report_stage 2_1_floorplan
