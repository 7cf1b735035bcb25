# ============================================================================
# pins.tcl
# Unit pins above the lanes they feed, control on the west
# ============================================================================

source flow/lib/stage.tcl
load_stage 2_1_floorplan
source flow/$design_name/clock.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set die   [$block getDieArea]

# tiles by the position that the floorplan recorded on each
set tiles [dict create]
foreach inst [$block getInsts] {
  set property [odb::dbIntProperty_find $inst tile_position]
  if {$property ne "NULL"} {
    dict set tiles [$property getValue] $inst
  }
}
if {[dict size $tiles] != 16} {
  error "[dict size $tiles] placed tiles found, 16 expected"
}

# ----------------------------------------------------------------------------
# Tracks along an edge
# ----------------------------------------------------------------------------

# Every track of the layer along the edge, and the set already taken
set taken [dict create]

proc edge_tracks {layer_name} {
  global block tech
  set layer [$tech findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    return [lsort -integer -unique [$grid getGridX]]
  }
  return [lsort -integer -unique [$grid getGridY]]
}

# The free track nearest to a coordinate, searched outward from it within
# the span from low to high
proc nearest_track {edge tracks coordinate low high} {
  global taken
  set first 0
  set last  [expr {[llength $tracks] - 1}]
  while {$first < $last} {
    set middle [expr {($first + $last) / 2}]
    if {[lindex $tracks $middle] < $coordinate} {
      set first [expr {$middle + 1}]
    } else {
      set last $middle
    }
  }
  for {set step 0} {$step < [llength $tracks]} {incr step} {
    set inside 0
    foreach index [list [expr {$first - $step}] [expr {$first + $step}]] {
      if {$index < 0 || $index >= [llength $tracks]} {
        continue
      }
      set track [lindex $tracks $index]
      if {$track < $low || $track > $high} {
        continue
      }
      set inside 1
      if {![dict exists $taken $edge,$track]} {
        dict set taken $edge,$track 1
        return $track
      }
    }
    if {!$inside && $step > 0} {
      break
    }
  }
  error "no free track left on the $edge edge between $low and $high"
}

proc pin_size {layer_name} {
  global tech
  set layer  [$tech findLayer $layer_name]
  set width  [ord::dbu_to_microns [$layer getWidth]]
  set length [expr {max(4 * $width, [$layer getArea] / $width)}]
  set length [expr {ceil($length / 0.012) * 0.012}]
  if {[$layer getDirection] eq "VERTICAL"} {
    return [list $width $length]
  }
  return [list $length $width]
}

# Place a top pin on the edge at the free track nearest to a coordinate
proc edge_pin {edge layer_name tracks name coordinate low high} {
  global die
  if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
    error "$name is not a port of the top"
  }
  set track [ord::dbu_to_microns [nearest_track $edge $tracks $coordinate $low $high]]
  set size  [pin_size $layer_name]
  set inset [expr {[tcl::mathfunc::max {*}$size] / 2}]
  switch $edge {
    north { set location [list $track [expr {[ord::dbu_to_microns [$die yMax]] - $inset}]] }
    south { set location [list $track [expr {[ord::dbu_to_microns [$die yMin]] + $inset}]] }
    west  { set location [list [expr {[ord::dbu_to_microns [$die xMin]] + $inset}] $track] }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
    -force_to_die_boundary -placed_status
  foreach bpin [[[ord::get_db_block] findBTerm $name] getBPins] {
    $bpin setPlacementStatus LOCKED
  }
}

proc pin_centre_x {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Operands on the north edge, results on the south edge
# ----------------------------------------------------------------------------

# Each bit goes right above (or below) the tile pin that takes it. The four
# tiles of a column share those x positions, so their bits take the nearest
# free tracks in turn and the bus descends on M7 without crossing itself.
set north_tracks [edge_tracks $north_layer]
set south_tracks [edge_tracks $south_layer]

for {set bit 0} {$bit < 128} {incr bit} {
  for {set position 0} {$position < 16} {incr position} {
    set inst [dict get $tiles $position]
    set box  [$inst getBBox]
    set lane_bit [expr {128 * $position + $bit}]
    edge_pin north $north_layer $north_tracks "opnd_data\[$lane_bit\]" \
      [pin_centre_x $inst "opnd_data\[$bit\]"] [$box xMin] [$box xMax]
    edge_pin south $south_layer $south_tracks "res_data\[$lane_bit\]" \
      [pin_centre_x $inst "res_data\[$bit\]"] [$box xMin] [$box xMax]
  }
}

for {set lane 0} {$lane < 4} {incr lane} {
  for {set position 0} {$position < 16} {incr position} {
    set inst [dict get $tiles $position]
    set box  [$inst getBBox]
    edge_pin south $south_layer $south_tracks "res_mask\[[expr {4 * $position + $lane}]\]" \
      [pin_centre_x $inst "res_mask\[$lane\]"] [$box xMin] [$box xMax]
  }
}

# Beat valid and tag, and result valid and tag, come from the strip, so
# they sit over it at the north-west and south-west corners.
set strip_east   [[[dict get $tiles 0] getBBox] xMin]
set strip_middle [expr {$strip_east / 2}]
foreach name {opnd_valid opnd_tag[0] opnd_tag[1] opnd_tag[2] opnd_tag[3]} {
  edge_pin north $north_layer $north_tracks $name $strip_middle [$die xMin] $strip_east
}
foreach name {res_valid res_tag[0] res_tag[1] res_tag[2] res_tag[3]} {
  edge_pin south $south_layer $south_tracks $name $strip_middle [$die xMin] $strip_east
}

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------

# clock at the middle of the west edge
set west_tracks [edge_tracks $west_layer]
set die_middle  [expr {([$die yMin] + [$die yMax]) / 2}]
edge_pin west $west_layer $west_tracks $clock_port $die_middle [$die yMin] [$die yMax]

# Operations enter on the upper half, beside the queue and decoder, and
# the reduction, APB and scan on the lower half. Resets and the APB clock
# sit beside clk.
set height [ord::dbu_to_microns [$die dy]]
set middle [ord::dbu_to_microns $die_middle]
set upper  [format "left:%.3f-%.3f" [expr {$middle + 8.0}] [expr {$height - 2.0}]]
set centre [format "left:%.3f-%.3f" [expr {$middle - 6.0}] [expr {$middle + 6.0}]]
set lower  [format "left:%.3f-%.3f" 2.0 [expr {$middle - 8.0}]]

set_io_pin_constraint -region $upper  -pin_names [get_ports op_*]
set_io_pin_constraint -region $centre -pin_names [get_ports {rst_n pclk presetn scan_en test_mode}]
set_io_pin_constraint -region $lower  -pin_names [get_ports {red_* apb_* scan_in* scan_out*}]

place_pins -hor_layers $west_layer -ver_layers $north_layer -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Check and report
# ----------------------------------------------------------------------------

set unplaced {}
set counts [dict create north 0 south 0 west 0 east 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} {
    dict incr counts north
  } elseif {[$box yMin] <= [$die yMin]} {
    dict incr counts south
  } elseif {[$box xMin] <= [$die xMin]} {
    dict incr counts west
  } else {
    dict incr counts east
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: [lrange $unplaced 0 9]"
}

set channel [open $report_dir/pins.rpt w]
puts $channel [format "%-6s %6s" edge pins]
dict for {edge count} $counts {
  puts $channel [format "%-6s %6d" $edge $count]
}
close $channel
puts [read [set channel [open $report_dir/pins.rpt]]]
close $channel

save_stage 2_2_pins
