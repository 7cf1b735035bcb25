# ============================================================================
# floorplan.tcl
# Four by four tile array beside the west control strip
# ============================================================================

source flow/lib/stage.tcl

read_platform_lefs
read_lef $::env(TILE_LEF)
read_corner ss
read_liberty $::env(TILE_LIB)
read_verilog $out_dir/1_synth.v
link_design $design_name

# scan flops
source flow/lib/scan_swap.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]

# ----------------------------------------------------------------------------
# Tile and site sizes
# ----------------------------------------------------------------------------

set tile_master [$db findMaster xlu_tile]
if {$tile_master eq "NULL"} {
  error "no xlu_tile master in $::env(TILE_LEF)"
}
set tile_width  [$tile_master getWidth]
set tile_height [$tile_master getHeight]

foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc snap {value step direction} {
  if {$direction > 0} {
    return [expr {(($value + $step - 1) / $step) * $step}]
  }
  return [expr {($value / $step) * $step}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Rows are placed from the north and each snaps to a track-aligned origin
# up to 2.16 um away, so the height holds that much for the south margin.
set die_height [snap [expr {2 * [dbu $edge_margin] + $array_rows * $tile_height \
  + ($array_rows - 1) * [dbu $channel_width] + [dbu 2.16]}] $row_height 1]

# ----------------------------------------------------------------------------
# Tile origins on the site grid with their pins on track
# ----------------------------------------------------------------------------

# One pin of each layer that the tile uses for signals, as
# {layer direction offset}, where the offset is its centre from the tile's
# origin across the layer's tracks.
#
# A layer with only a few spilled pins (two tree pins on M3 at a 96 um tile)
# is left out, because M3 and M5 tracks together admit no mirrored origin on
# the site grid. The router reaches those pins off its tracks.
set pins_on_layer [dict create]
foreach mterm [$tile_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        dict incr pins_on_layer [$layer getName]
      }
    }
  }
}

set probes [dict create]
foreach mterm [$tile_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [dict exists $probes [$layer getName]]} {
        continue
      }
      if {[dict get $pins_on_layer [$layer getName]] < $probe_pin_count} {
        puts "tile pins on [$layer getName] left off track: [dict get $pins_on_layer [$layer getName]]"
        continue
      }
      if {[$layer getDirection] eq "VERTICAL"} {
        set offset [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        set offset [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      dict set probes [$layer getName] [list $layer [$layer getDirection] $offset]
    }
  }
}

# Pins inside the outline on a vertical layer (the operand and result pins
# under the buses) are reached only by a via from the horizontal layer
# above, since the tile's abstract obstructs the layers around them. The
# via's lower enclosure must lie inside the pin, so each such pin needs a
# track of the upper layer within its length less that enclosure. Run P12
# placed the mirrored rows with a track 8 nm inside each result pin's end:
# every via there reached 19 nm into the obstruction, 1,040 shorts that no
# detailed-routing pass removed. Each distinct extent is kept as
# {upper_layer low high}, in the tile's coordinates.
set landings [dict create]
foreach mterm [$tile_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getDirection] ne "VERTICAL"} {
        continue
      }
      if {[$box yMin] <= 0 || [$box yMax] >= $tile_height} {
        continue
      }
      set upper [$layer getUpperLayer]
      if {$upper ne "NULL"} {
        set upper [$upper getUpperLayer]
      }
      if {$upper eq "NULL" || [$upper getDirection] ne "HORIZONTAL"} {
        error "tile pin [$mterm getName] on [$layer getName] has no horizontal layer above"
      }
      dict set landings [list [$upper getName] [$box yMin] [$box yMax]] [$layer getName]
    }
  }
}

# The lower enclosure, along the pin, of the default via from each pin
# layer to the layer above.
set landing_enclosure [dict create]
foreach extent [dict keys $landings] {
  set lower [dict get $landings $extent]
  if {[dict exists $landing_enclosure $lower]} {
    continue
  }
  foreach via [$tech getVias] {
    set bottom [$via getBottomLayer]
    if {$bottom eq "NULL" || [$bottom getName] ne $lower || ![$via isDefault]} {
      continue
    }
    foreach box [$via getBoxes] {
      set half [expr {([$box yMax] - [$box yMin]) / 2}]
      if {[$box getTechLayer] eq $bottom && (![dict exists $landing_enclosure $lower]
          || $half > [dict get $landing_enclosure $lower])} {
        dict set landing_enclosure $lower $half
      }
    }
  }
  if {![dict exists $landing_enclosure $lower]} {
    error "no default via from $lower upwards in the technology"
  }
}
puts "tile pins reached from above: [llength [dict keys $landings]] extents,\
  via enclosures [dict get $landing_enclosure]"

# Tracks come from the platform's pitches and offsets, which depend only on
# the die origin, so they can be made before the die exists.
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 [ord::dbu_to_microns $die_height] [ord::dbu_to_microns $die_height]] \
  -core_area [list 0 0 [ord::dbu_to_microns $die_height] [ord::dbu_to_microns $die_height]]
source $make_tracks

proc on_track {coordinate layer direction} {
  global block
  set grid [$block findTrackGrid $layer]
  if {$direction eq "VERTICAL"} {
    set patterns [$grid getNumGridPatternsX]
  } else {
    set patterns [$grid getNumGridPatternsY]
  }
  for {set index 0} {$index < $patterns} {incr index} {
    if {$direction eq "VERTICAL"} {
      lassign [$grid getGridPatternX $index] origin count step
    } else {
      lassign [$grid getGridPatternY $index] origin count step
    }
    if {($coordinate - $origin) % $step == 0} {
      return 1
    }
  }
  return 0
}

# Whether a track of the layer lies within low..high.
proc track_within {layer low high} {
  global block
  set grid [$block findTrackGrid $layer]
  for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
    lassign [$grid getGridPatternY $index] origin count step
    set track [expr {$origin + (($low - $origin + $step - 1) / $step) * $step}]
    if {$track <= $high} {
      return 1
    }
  }
  return 0
}

# From a target, step one site (x) or one y step in the given direction
# until every probe pin of that axis lies on a track, and in y every pin
# reached from above has a landing track, with the tile mirrored about that
# axis or not. The y step is the manufacturing grid's multiple that the
# search needs, not the row: the rows stop a halo short of each tile
# anyway, and a row step (270 nm) meets M4's 48 nm and M6's 64 nm pitches
# together only every 2.16 um.
proc legal_origin {target axis mirrored direction} {
  global probes tile_width tile_height site_width landings landing_enclosure tech y_step
  if {$axis eq "x"} {
    set size $tile_width
    set step $site_width
    set wanted VERTICAL
  } else {
    set size $tile_height
    set step $y_step
    set wanted HORIZONTAL
  }
  set origin [snap $target $step $direction]
  for {set tries 0} {$tries < 64} {incr tries} {
    set aligned 1
    dict for {name probe} $probes {
      lassign $probe layer layer_direction offset
      if {$layer_direction ne $wanted} {
        continue
      }
      set pin [expr {$mirrored ? $origin + $size - $offset : $origin + $offset}]
      if {![on_track $pin $layer $layer_direction]} {
        set aligned 0
        break
      }
    }
    if {$aligned && $axis eq "y"} {
      dict for {extent lower} $landings {
        lassign $extent upper low high
        set enclosure [dict get $landing_enclosure $lower]
        if {$mirrored} {
          lassign [list [expr {$origin + $size - $high}] [expr {$origin + $size - $low}]] low high
        } else {
          lassign [list [expr {$origin + $low}] [expr {$origin + $high}]] low high
        }
        if {![track_within [$tech findLayer $upper] [expr {$low + $enclosure}] [expr {$high - $enclosure}]]} {
          set aligned 0
          break
        }
      }
    }
    if {$aligned} {
      return $origin
    }
    incr origin [expr {$direction * $step}]
  }
  error "no origin near $target on the $axis axis puts every tile pin on track"
}

# x = t[1:0] from the west, odd columns mirrored about the y axis. The first
# column may move east off the strip, the others west, so that no channel
# grows past its width.
set column_x {}
for {set column 0} {$column < $array_columns} {incr column} {
  set mirrored [expr {$column % 2}]
  if {$column == 0} {
    lappend column_x [legal_origin [dbu $strip_width] x $mirrored 1]
  } else {
    set target [expr {[lindex $column_x end] + $tile_width + [dbu $channel_width]}]
    lappend column_x [legal_origin $target x $mirrored -1]
  }
}

# y = t[3:2] from the north, odd rows mirrored about the x axis, in steps of
# 8 nm, the grid on which the pitches of 48 and 64 nm meet at 16 nm offsets
set y_step [dbu 0.008]
set row_y {}
for {set row 0} {$row < $array_rows} {incr row} {
  set mirrored [expr {$row % 2}]
  if {$row == 0} {
    lappend row_y [legal_origin [expr {$die_height - [dbu $edge_margin] - $tile_height}] y $mirrored -1]
  } else {
    set target [expr {[lindex $row_y end] - [dbu $channel_width] - $tile_height}]
    lappend row_y [legal_origin $target y $mirrored 1]
  }
}

set die_width [snap [expr {[lindex $column_x end] + $tile_width + [dbu $edge_margin]}] $site_width 1]

# The core stops a few rows inside the die, so that the outer rails get
# their vias, and keeps the die's site grid.
set die_x [ord::dbu_to_microns $die_width]
set die_y [ord::dbu_to_microns $die_height]
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_x $die_y] \
  -core_area [list $core_inset $core_inset [expr {$die_x - $core_inset}] [expr {$die_y - $core_inset}]]
source $make_tracks

# ----------------------------------------------------------------------------
# Tile placement
# ----------------------------------------------------------------------------

# A tile's position is read from its tile_index ties, so the placement
# follows the netlist's connections rather than instance names.
proc tile_position {inst} {
  set position 0
  for {set bit 0} {$bit < 4} {incr bit} {
    set net [[$inst findITerm "tile_index\[$bit\]"] getNet]
    if {$net eq "NULL"} {
      error "[$inst getName] has no tie on tile_index\[$bit\]"
    }
    set level ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
        if {[string match TIEHI* [$driver getName]]} {
          set level 1
        } elseif {[string match TIELO* [$driver getName]]} {
          set level 0
        }
      }
    }
    if {$level eq ""} {
      error "tile_index\[$bit\] of [$inst getName] is not tied"
    }
    incr position [expr {$level << $bit}]
  }
  return $position
}

set orientations {R0 MY MX R180}
set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} {
    continue
  }
  set position [tile_position $inst]
  if {[dict exists $placed $position]} {
    error "tiles [dict get $placed $position] and [$inst getName] both sit at position $position"
  }
  set column [expr {$position & 3}]
  set row    [expr {$position >> 2}]
  set orient [lindex $orientations [expr {($column % 2) + 2 * ($row % 2)}]]
  set x [ord::dbu_to_microns [lindex $column_x $column]]
  set y [ord::dbu_to_microns [lindex $row_y $row]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  odb::dbIntProperty_create $inst tile_position $position
  dict set placed $position [$inst getName]
}
if {[dict size $placed] != $array_columns * $array_rows} {
  error "[dict size $placed] tiles placed, [expr {$array_columns * $array_rows}] expected"
}

source flow/xlu_top/spill_tracks.tcl
add_spill_tracks $block $tile_master [dict keys [dict filter $pins_on_layer script {layer count} \
  {expr {$count < $probe_pin_count}}]]

# ----------------------------------------------------------------------------
# Keep-outs, rows and taps
# ----------------------------------------------------------------------------

# Rows stop a halo short of every tile, and a hard blockage over the tile
# and its halo keeps global placement of the top's cells out of it.
set halo [dbu $tile_halo]
cut_rows -halo_width_x $tile_halo -halo_width_y $tile_halo
dict for {position name} $placed {
  set box [[$block findInst $name] getBBox]
  set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tile_halo -halo_width_y $tile_halo

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set channel [open $report_dir/floorplan.rpt w]
puts $channel [format "die %.3f x %.3f um, tile %.3f x %.3f um" \
  [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height] \
  [ord::dbu_to_microns $tile_width] [ord::dbu_to_microns $tile_height]]
puts $channel [format "strip %.3f um, north margin %.3f um, east margin %.3f um, south margin %.3f um" \
  [ord::dbu_to_microns [lindex $column_x 0]] \
  [ord::dbu_to_microns [expr {$die_height - [lindex $row_y 0] - $tile_height}]] \
  [ord::dbu_to_microns [expr {$die_width - [lindex $column_x end] - $tile_width}]] \
  [ord::dbu_to_microns [lindex $row_y end]]]
for {set column 1} {$column < $array_columns} {incr column} {
  puts $channel [format "channel between columns %d and %d: %.3f um" [expr {$column - 1}] $column \
    [ord::dbu_to_microns [expr {[lindex $column_x $column] - [lindex $column_x [expr {$column - 1}]] - $tile_width}]]]
}
for {set row 1} {$row < $array_rows} {incr row} {
  puts $channel [format "channel between rows %d and %d: %.3f um" [expr {$row - 1}] $row \
    [ord::dbu_to_microns [expr {[lindex $row_y [expr {$row - 1}]] - [lindex $row_y $row] - $tile_height}]]]
}
dict for {position name} [lsort -stride 2 -integer -index 0 $placed] {
  set inst [$block findInst $name]
  puts $channel [format "tile %2d %-20s %-5s at %.3f %.3f" $position $name [$inst getOrient] \
    {*}[lmap value [$inst getLocation] {ord::dbu_to_microns $value}]]
}
close $channel
puts [read [set channel [open $report_dir/floorplan.rpt]]]
close $channel

save_stage 2_1_floorplan
read_constraints
report_stage 2_1_floorplan
