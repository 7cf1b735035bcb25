# ============================================================================
# place.tcl
# Placement of the top's own cells around the tiles
# ============================================================================

source flow/lib/stage.tcl

read_liberty $::env(TILE_LIB)
load_stage 2_floorplan
read_constraints
set_dont_use $dont_use_cells

# The tiles own M1 to M5 under their outlines; the top routes to M7.
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports leaves out inputs under case analysis, and the test controls
# switch between modes, so they get their buffers by hand.
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell $port_buffer -net $port -buffer_name ${port}_port_buffer
}

# Synthesis leaves one tie cell of each kind, which drove the constant
# APB read bits' port buffers across the strip at 6 ns of slew (run P7).
# Every load gets a tie of its own.
foreach {cell pin} [list $tie_low_cell L $tie_high_cell H] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$pin
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The queue's decode register waits on the beat tag, so it is held in the
# strip while the rest is placed, at the strip's north end below the tag
# pins. Held at the middle of the strip (P11), the tag crossed 220 um to it
# through about 150 ps of repeaters and missed by 64 ps after the tree. The column copies are placed freely: the
# beat tag reaches only their outcome flops, and they sit between the
# queue and their tiles. Held in the strip, column 3's copies missed on both
# sides in P10 (-46 ps in from the tag, -56 ps out to its tiles). The
# placer's regions diverge here (GPL-0304), so the registers are fixed on a
# grid instead.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set strip_east [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set strip_east [expr {min($strip_east, [[$inst getBBox] xMin])}]
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[regexp {^u_op_queue\.(dec|kind)} [$inst getName]]
      && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    lappend held $inst
  }
}
set columns 10
set rows    [expr {([llength $held] + $columns - 1) / $columns}]
set left    [expr {[$core xMin] + [ord::microns_to_dbu 2.0]}]
set width   [expr {$strip_east - [ord::microns_to_dbu 4.0] - $left}]
set height  [ord::microns_to_dbu $settings_region_height]
set bottom  [expr {[$core yMax] - [ord::microns_to_dbu 4.0] - $height}]
set index 0
foreach inst $held {
  $inst setLocation [expr {$left + ($index % $columns) * $width / $columns}] \
    [expr {$bottom + ($index / $columns) * $height / $rows}]
  $inst setPlacementStatus FIRM
  incr index
}
puts "decode and settings registers held in the strip: [llength $held]"

# Each tile's ctl_ pins lie on its frame west edge, on M4 between 39 and
# 57 um of the frame. The 2:1 selects that drive them, between the column's
# two candidates by its outcome flops, were placed with their candidates in
# the west strip, so column 3's control crossed the die twice: from the
# row outcome register at x = 254 um west to its selects at x = 28 um, then
# east to tile 3's pins at x = 450 um, about 600 ps of the -106.8 ps path
# in run P21. The candidates have a cycle from queue registers alone, and
# the outcome flops wait on the beat tag, so the long wire belongs on the
# candidates' side. Each select that drives one tile's pins is held just
# outside that tile's halo beside its pin, and each select shared by the
# tiles of a column beside the middle of their pins, while the rest is
# placed. Flops that drive the pins directly (pairing) stay free.
set select_offset [ord::microns_to_dbu [expr {$tile_halo + 0.6}]]
set select_step   [ord::microns_to_dbu 0.81]
set select_lanes  4
set selects {}
set select_slots [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  if {[[$inst getMaster] findMTerm CLK] ne "NULL"} { continue }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    foreach load [$net getITerms] {
      set tile [$load getInst]
      if {![[$tile getMaster] isBlock]} { continue }
      if {![string match ctl_* [[$load getMTerm] getName]]} { continue }
      lappend pins $load
    }
  }
  if {[llength $pins] == 0} { continue }
  set xs {}; set ys {}; set east 0
  foreach load $pins {
    set tile  [$load getInst]
    set box   [$load getBBox]
    set tbox  [$tile getBBox]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    # the pin lies on the tile's east or west side after mirroring
    if {abs([$box xMin] - [$tbox xMax]) < abs([$box xMin] - [$tbox xMin])} {
      lappend xs [expr {[$tbox xMax] + $select_offset}]
      set east 1
    } else {
      lappend xs [expr {[$tbox xMin] - $select_offset}]
    }
  }
  set x [lindex [lsort -integer $xs] 0]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  # selects beside one edge stand in a few lanes away from the tile
  set key "$east/$x"
  set slot [expr {[dict exists $select_slots $key] ? [dict get $select_slots $key] : 0}]
  dict set select_slots $key [expr {$slot + 1}]
  set lane [expr {($slot % $select_lanes) * $select_step}]
  set width [[$inst getMaster] getWidth]
  set x [expr {$east ? $x + $lane : $x - $lane - $width}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend selects $inst
}
puts "tile control selects held beside their tiles' pins: [llength $selects]"
set held [concat $held $selects]

# The outcome flops (leave_q, g_row[r].row_leave_q) lie between the beat
# tag's select in the queue and the column's selects. Left free with the
# selects held, column 3's flops went to the east margin (x = 452 um), and
# the tag's path, which missed by 13 ps at placement with them at the die's
# centre (run P18), would cross the die. They are held where the tag's
# path was shortest in P18: column 0's in the strip, the other columns' at
# the crossing of the middle channels, beside each other in one row.
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend tile_boxes [$inst getBBox] }
}
set tile_xs {}; set tile_ys {}
foreach box $tile_boxes {
  lappend tile_xs [$box xMin] [$box xMax]
  lappend tile_ys [$box yMin] [$box yMax]
}
set tile_xs [lsort -integer -unique $tile_xs]
set tile_ys [lsort -integer -unique $tile_ys]
# edges sorted: channel k lies between edge 2k+1 and 2k+2
set middle_x [expr {([lindex $tile_xs 3] + [lindex $tile_xs 4]) / 2}]
set middle_y [expr {([lindex $tile_ys 3] + [lindex $tile_ys 4]) / 2}]
set strip_x  [expr {$strip_east - [ord::microns_to_dbu [expr {$tile_halo + 4.0}]]}]
set outcome_index [dict create]
set outcomes {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^g_column\[(\d)\]\.u_ctl\.(g_row\[\d\]\.row_)?leave_q} $name -> column]} { continue }
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} { continue }
  set index [expr {[dict exists $outcome_index $column] ? [dict get $outcome_index $column] : 0}]
  dict set outcome_index $column [expr {$index + 1}]
  set x [expr {$column == 0 ? $strip_x : $middle_x + ($column - 2) * [ord::microns_to_dbu 3.0]}]
  set y [expr {$middle_y + ($index - 2) * [ord::microns_to_dbu 0.54]}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend outcomes $inst
}
puts "outcome flops held: [llength $outcomes]"
set held [concat $held $outcomes]

# The candidates (head_settings, second_settings) take the expanded head
# and second entries from the queue in the strip, and drive their column's
# selects. Placed freely they sat at the die's centre (x = 183 to 242 um,
# run P18), and the path from the queue's head pointer into them missed by
# 34 to 49 ps in every column (run P21), while the path on from them had
# a cycle of wire to spare. Weighing the two at 0.84 ps/um, columns 0 to 2
# keep theirs in the strip's east part beside the queue, and column 3 in the
# channel between columns 0 and 1, about half way to its selects. They
# stand on every other row, clear of column 0's selects.
set candidate_pitch [ord::microns_to_dbu 1.45]
set strip_spot [list [expr {$strip_east - [ord::microns_to_dbu [expr {$tile_halo + 0.3}]] - 5 * $candidate_pitch}] \
  5 [ord::microns_to_dbu 200.0]]
set channel_x [expr {([lindex $tile_xs 1] + [lindex $tile_xs 2]) / 2}]
set channel_spot [list [expr {$channel_x - 2 * [ord::microns_to_dbu 2.2]}] \
  4 [expr {$middle_y - [ord::microns_to_dbu 13.0]}]]
set spots [dict create 0 $strip_spot 1 $strip_spot 2 $strip_spot 3 $channel_spot]
set spot_index [dict create]
set candidates {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^g_column\[(\d)\]\.u_ctl\.(head|second)_settings} $name -> column]} { continue }
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} { continue }
  lassign [dict get $spots $column] left per_row bottom
  set pitch [expr {$column == 3 ? [ord::microns_to_dbu 2.2] : $candidate_pitch}]
  set key [expr {$column == 3 ? "channel" : "strip"}]
  set index [expr {[dict exists $spot_index $key] ? [dict get $spot_index $key] : 0}]
  dict set spot_index $key [expr {$index + 1}]
  $inst setLocation [expr {$left + ($index % $per_row) * $pitch}] \
    [expr {$bottom + ($index / $per_row) * [ord::microns_to_dbu 0.54]}]
  $inst setPlacementStatus FIRM
  lappend candidates $inst
}
puts "candidate flops held: [llength $candidates]"
set held [concat $held $candidates]

# The floorplan's blockages over the tiles and their halos keep every cell
# in the strip, the channels and the margins.
global_placement -timing_driven -density $place_density

foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Chains are stitched by placed location before any repair.
source flow/lib/scan_stitch.tcl
estimate_parasitics -placement

save_stage 3_1_gpl
report_stage 3_1_gpl

# ----------------------------------------------------------------------------
# Electrical repair and detailed placement
# ----------------------------------------------------------------------------

# The tiles' output buffers drive every exchange without repair, but plain
# exchange wires overflowed the global route about seven times as much as
# wires split by repeaters, whose segments the router carries through the
# channels (runs P5 and P6). Long nets are therefore split.
repair_design -max_wire_length $max_wire_length
repair_timing -setup
global_connect

detailed_placement

# Legalization moves the cells between the decode register and the tiles,
# so timing is repaired once more on legal sites.
estimate_parasitics -placement
repair_timing -setup
detailed_placement -incremental
global_connect
check_placement -verbose
estimate_parasitics -placement

save_stage 3_place
report_stage 3_place
