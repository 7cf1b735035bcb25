# ============================================================================
# trunk_keepout.tcl
# Keep-outs beside the wide clock trunk while the unit top's ECO routes
# ============================================================================

# The trunk runs at three times the minimum width on M6 and M7 under its
# non-default rule (flow/xlu_top/cts.tcl). The LEF holds wires over 33 nm
# wide to 72 nm from their neighbours, yet the detailed router left signal
# wires on the second track beside the trunk, 64 nm from its edge: 56 M6
# and 4 M7 spacing markers in sign-off's rule check of release run R1,
# which the router itself did not count. So, while the ECO routes, each
# track whose wire would come nearer than the wide-wire spacing to a trunk
# wire takes an obstruction along that trunk wire (extended by the spacing
# at both ends), and each signal net with a wire or via on such a track is
# routed again. The obstructions are removed
# before the database is written.

# Boxes {layer xMin yMin xMax yMax kind} of a net's wires and vias on the
# given layers, kind being wire or via. A path takes the width of the net's non-default rule where it has
# one, and each segment reaches half its width beyond its end points.
proc net_wire_boxes {net layer_names} {
  set rule [$net getNonDefaultRule]
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set last {}
      continue
    }
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set layer [$decoder getLayer]
      lassign [$decoder getPoint] x y
      if {$last ne {} && [$layer getName] in $layer_names} {
        lassign $last x0 y0
        set width [$layer getWidth]
        if {$rule ne "NULL"} {
          set layer_rule [$rule getLayerRule $layer]
          if {$layer_rule ne "NULL" && [$layer_rule getWidth] > $width} {
            set width [$layer_rule getWidth]
          }
        }
        set half [expr {$width / 2}]
        lappend boxes [list [$layer getName] \
          [expr {min($x0, $x) - $half}] [expr {min($y0, $y) - $half}] \
          [expr {max($x0, $x) + $half}] [expr {max($y0, $y) + $half}] wire]
      }
      set last [list $x $y]
      continue
    }
    if {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      if {$last ne {}} {
        lassign $last x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] in $layer_names} {
            lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
              [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] via]
          }
        }
      }
    }
  }
  return $boxes
}

proc boxes_overlap {a b} {
  lassign $a la ax0 ay0 ax1 ay1
  lassign $b lb bx0 by0 bx1 by1
  expr {$la eq $lb && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Coarse bins of boxes along both axes, so that overlap tests stay local
proc box_bins_add {binsVar box bin} {
  upvar $binsVar bins
  lassign $box layer x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      dict lappend bins $layer,$bx,$by $box
    }
  }
}

proc box_bins_hit {binsVar box bin} {
  upvar $binsVar bins
  lassign $box layer x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {[dict exists $bins $layer,$bx,$by]} {
        foreach other [dict get $bins $layer,$bx,$by] {
          if {[boxes_overlap $box $other]} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# Boxes in the bins that a box touches
proc box_bins_near {binsVar box bin} {
  upvar $binsVar bins
  lassign $box layer x0 y0 x1 y1
  set near [dict create]
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {[dict exists $bins $layer,$bx,$by]} {
        foreach other [dict get $bins $layer,$bx,$by] {
          dict set near $other 1
        }
      }
    }
  }
  return [dict keys $near]
}

# Parts of the interval {low high} outside the intervals cut
proc interval_subtract {low high cuts} {
  set parts [list [list $low $high]]
  foreach cut $cuts {
    lassign $cut c0 c1
    set next {}
    foreach part $parts {
      lassign $part p0 p1
      if {$c1 <= $p0 || $c0 >= $p1} {
        lappend next $part
        continue
      }
      if {$c0 > $p0} {
        lappend next [list $p0 $c0]
      }
      if {$c1 < $p1} {
        lappend next [list $c1 $p1]
      }
    }
    set parts $next
  }
  return $parts
}

# Adds the keep-outs and returns {obstructions nets}: the obstructions made
# and the signal nets whose wires lie on a kept-out track.
proc trunk_keepouts_add {rule_name layer_names wide_spacing} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set spacing [ord::microns_to_dbu $wide_spacing]
  set bin [ord::microns_to_dbu 10.0]
  # Each keep-out is a thin line on the track's centre: it takes the track
  # from any wire or via pad, while staying more than the wide-wire spacing
  # from the trunk itself (79 nm beside an M6 or M7 trunk wire on its track).
  set line [ord::microns_to_dbu 0.002]

  # trunk wires in each layer's preferred direction
  set trunk_boxes {}
  set trunk_bins [dict create]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $rule_name} {
      continue
    }
    foreach box [net_wire_boxes $net $layer_names] {
      lappend trunk_boxes $box
      box_bins_add trunk_bins $box $bin
    }
  }

  # pins of macros and ports on the layers stay reachable
  set pin_bins [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set rect [$iterm getBBox]
      foreach layer_name $layer_names {
        box_bins_add pin_bins [list $layer_name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $bin
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set rect [$bterm getBBox]
    foreach layer_name $layer_names {
      box_bins_add pin_bins [list $layer_name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $bin
    }
  }

  set keepouts {}
  set keep_bins [dict create]
  set clipped 0
  set at_pin 0
  foreach box $trunk_boxes {
    lassign $box layer_name x0 y0 x1 y1
    set layer [$tech findLayer $layer_name]
    set half [expr {[$layer getWidth] / 2}]
    set grid [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    # only the long sides of wires in the preferred direction
    if {[lindex $box 5] ne "wire" || ($horizontal ? ($x1 - $x0 <= $y1 - $y0) : ($y1 - $y0 <= $x1 - $x0))} {
      continue
    }
    if {$horizontal} {
      set tracks [$grid getGridY]
      set low $y0
      set high $y1
    } else {
      set tracks [$grid getGridX]
      set low $x0
      set high $x1
    }
    foreach track $tracks {
      # a wire that touches the trunk is a short, which the router avoids
      set near_high [expr {$track - $half > $high && $track - $half < $high + $spacing}]
      set near_low  [expr {$track + $half < $low  && $track + $half > $low - $spacing}]
      if {!$near_high && !$near_low} {
        continue
      }
      # The line runs along the trunk wire, extended by the spacing at both
      # ends, less where it comes within the spacing of another trunk wire
      # or via (at a jog or beside a second trunk net).
      if {$horizontal} {
        set from [expr {$x0 - $spacing}]
        set to   [expr {$x1 + $spacing}]
        set probe [list $layer_name [expr {$from - $spacing}] [expr {$track - $line - $spacing + 1}] \
          [expr {$to + $spacing}] [expr {$track + $line + $spacing - 1}]]
      } else {
        set from [expr {$y0 - $spacing}]
        set to   [expr {$y1 + $spacing}]
        set probe [list $layer_name [expr {$track - $line - $spacing + 1}] [expr {$from - $spacing}] \
          [expr {$track + $line + $spacing - 1}] [expr {$to + $spacing}]]
      }
      set cuts {}
      foreach other [box_bins_near trunk_bins $probe $bin] {
        if {![boxes_overlap $probe $other]} {
          continue
        }
        lassign $other name ox0 oy0 ox1 oy1
        if {$horizontal} {
          lappend cuts [list [expr {$ox0 - $spacing}] [expr {$ox1 + $spacing}]]
        } else {
          lappend cuts [list [expr {$oy0 - $spacing}] [expr {$oy1 + $spacing}]]
        }
      }
      set parts [interval_subtract $from $to $cuts]
      if {[llength $cuts] > 0} {
        incr clipped
      }
      foreach part $parts {
        lassign $part p0 p1
        if {$p1 - $p0 < $spacing} {
          continue
        }
        if {$horizontal} {
          set keep [list $layer_name $p0 [expr {$track - $line}] $p1 [expr {$track + $line}]]
        } else {
          set keep [list $layer_name [expr {$track - $line}] $p0 [expr {$track + $line}] $p1]
        }
        if {[box_bins_hit pin_bins $keep $bin]} {
          incr at_pin
          continue
        }
        lassign $keep name kx0 ky0 kx1 ky1
        lappend keepouts [odb::dbObstruction_create $block $layer $kx0 $ky0 $kx1 $ky1]
        box_bins_add keep_bins $keep $bin
      }
    }
  }

  # signal nets with a wire or via on a kept-out track
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $rule_name} {
      continue
    }
    foreach box [net_wire_boxes $net $layer_names] {
      if {[box_bins_hit keep_bins $box $bin]} {
        lappend nets $net
        break
      }
    }
  }
  puts "trunk keep-outs: [llength $keepouts] beside [llength $trunk_boxes] trunk wires on $layer_names, $clipped clipped at other trunk wires or vias, $at_pin left out at pins, [llength $nets] nets on them"
  return [list $keepouts $nets]
}

proc trunk_keepouts_remove {keepouts} {
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
}
