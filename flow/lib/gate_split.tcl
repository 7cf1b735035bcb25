# ============================================================================
# gate_split.tcl
# Clock gate copies for widely spread register groups
# ============================================================================

# Centre and half perimeter of the cells of a list of pins
proc sink_box_centre {iterms} {
  set x_min 1e12
  set y_min 1e12
  set x_max -1e12
  set y_max -1e12
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  return [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}] \
    [expr {$x_max - $x_min + $y_max - $y_min}]]
}

# Halves along the longer side of the sinks' spread, down to a given depth
proc split_sinks {iterms depth} {
  if {$depth == 0 || [llength $iterms] < 2} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [list $iterm [$box xMin]]
    lappend ys [list $iterm [$box yMin]]
  }
  set x_span [expr {[lindex [lsort -integer -index 1 $xs] end 1] - [lindex [lsort -integer -index 1 $xs] 0 1]}]
  set y_span [expr {[lindex [lsort -integer -index 1 $ys] end 1] - [lindex [lsort -integer -index 1 $ys] 0 1]}]
  set sorted [lsort -integer -index 1 [expr {$x_span >= $y_span ? $xs : $ys}]]
  set half [expr {[llength $sorted] / 2}]
  set low  [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 0}]
  set high [lmap item [lrange $sorted $half end] {lindex $item 0}]
  return [concat [split_sinks $low [expr {$depth - 1}]] [split_sinks $high [expr {$depth - 1}]]]
}

# Parts of a group of sinks, each spread no wider than the span (in
# database units) where halving allows: two, four or eight parts by the
# group's half perimeter
proc split_by_span {iterms span} {
  lassign [sink_box_centre $iterms] x y spread
  if {$spread <= $span} {
    return [list $iterms]
  }
  set depth [expr {$spread <= 2 * $span ? 1 : ($spread <= 4 * $span ? 2 : 3)}]
  return [split_sinks $iterms $depth]
}

proc place_centred {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Every clock gate whose registers spread wider than the span is cut into
# two, four or eight parts, each driven by a copy of the gate on the same
# inputs at the middle of its part. Other gates move to the middle of their
# registers where centre_all is set. Returns the number of copies.
proc split_wide_gates {span_um {gate_master ""} {centre_all 1}} {
  set block [ord::get_db_block]
  set split_span [ord::microns_to_dbu $span_um]
  set copies 0
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  foreach inst $gates {
    if {$gate_master ne ""} {
      $inst swapMaster $gate_master
    }
    set master [$inst getMaster]
    set sinks {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] == 0} {
      continue
    }
    lassign [sink_box_centre $sinks] x y span
    if {$centre_all} {
      place_centred $inst $x $y
    }
    if {$span <= $split_span} {
      continue
    }
    set parts [split_by_span $sinks $split_span]
    lassign [sink_box_centre [lindex $parts 0]] part_x part_y
    place_centred $inst $part_x $part_y
    foreach part [lrange $parts 1 end] {
      set name clock_gate_copy_$copies
      set copy [odb::dbInst_create $block $master $name]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect $net
        }
      }
      set net [odb::dbNet_create $block ${name}_out]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      lassign [sink_box_centre $part] part_x part_y
      place_centred $copy $part_x $part_y
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
  }
  return $copies
}
