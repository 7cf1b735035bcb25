# ============================================================================
# trunk_spacing.tcl
# Wide-wire spacing beside the clock trunk while the unit top's ECO routes
# ============================================================================

# The trunk runs at three times the minimum width on M6 and M7 under its
# non-default rule (flow/xlu_top/cts.tcl), and the LEF holds wires over
# 33 nm wide to 72 nm from their neighbours. The detailed router reads the
# trunk's paths from the database at the layer's width, not the rule's,
# so neither it nor its rule check sees the wide-wire spacing. Sign-off's
# routing check reads the wiring back from a DEF that puts a rectangle of
# the rule's width over each such path: on release run R1's final
# database the router's check found no marker in the strip box x = 229 to
# 234 um where the trunk read back from that DEF gave the 8 that sign-off
# reports, and on run P19's final database the check in a box of the strip
# (x = 214 to 236 um) found 1 marker as read, 1 with the trunk written by
# the database's own DEF and read back (run P19 did only that), and 53
# with a rectangle over each trunk path, as sign-off found there.
#
# So, ahead of the ECO's detailed route, the trunk nets' wires are written
# to DEF with such rectangles and read back, the rule check runs along the
# trunk after the route, and every other net in a marker with the trunk is
# routed again, now against the trunk as sign-off sees it.

proc trunk_nets {rule_name} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $rule_name} {
      lappend nets $net
    }
  }
  return $nets
}

# The NETS entries of the named nets in a DEF, without their connections
# (the nets exist; only their wiring is read back), with the header that
# the DEF reader needs.
proc def_net_entries {def_file names out_file {extra {}}} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set in [open $def_file]
  set out [open $out_file w]
  set section ""
  set entry {}
  set found 0
  set via_names {}
  while {[gets $in line] >= 0} {
    if {$section eq ""} {
      if {[regexp {^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS) } $line]} {
        puts $out $line
      } elseif {[regexp {^VIAS } $line]} {
        set section vias
      } elseif {[regexp {^NETS } $line]} {
        set section nets
        puts $out "NETS [llength $names] ;"
      }
      continue
    }
    if {$section eq "vias"} {
      if {[regexp {^END VIAS} $line]} {
        set section ""
      } elseif {[regexp {^\s*- (\S+)} $line -> via_name]} {
        lappend via_names $via_name
      }
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set entry [list $name $line]
    } elseif {[llength $entry] > 0} {
      lappend entry $line
    }
    if {[llength $entry] > 0 && [regexp {;\s*$} $line]} {
      set name [lindex $entry 0]
      if {[dict exists $wanted $name]} {
        set text [join [lrange $entry 1 end] "\n"]
        set plus [string first "+ " $text]
        if {$plus < 0} {
          error "trunk_spacing: net $name has no wiring in $def_file"
        }
        foreach via_name $via_names {
          if {[string first " $via_name" $text] >= 0} {
            error "trunk_spacing: net $name uses the generated via $via_name"
          }
        }
        set text [string trimright [string range $text $plus end]]
        if {[dict exists $extra $name]} {
          # the extra lines go ahead of the entry's closing semicolon
          set text [string trimright [string range $text 0 end-1]]
          append text "\n" [join [dict get $extra $name] "\n"] " ;"
        }
        puts $out "- $name $text"
        incr found
      }
      set entry {}
    }
  }
  close $in
  puts $out "END NETS"
  puts $out "END DESIGN"
  close $out
  if {$found != [llength $names]} {
    error "trunk_spacing: $found of [llength $names] nets found in $def_file"
  }
}

# Writes the trunk nets' wires to DEF, each wire on the given layers with
# a rectangle of the rule's width over it, and reads them back in their
# place. The database's own DEF gives a path its rule's width only through
# the rule, which the router reads as the layer's width; a rectangle over
# the path is read at its size.
proc trunk_wires_reread {rule_name scratch {layer_names {M6 M7}}} {
  set nets [trunk_nets $rule_name]
  set names [lmap net $nets {$net getName}]
  set extra [dict create]
  set patches 0
  foreach net $nets {
    foreach box [net_wire_boxes $net $layer_names] {
      lassign $box layer x0 y0 x1 y1 kind
      if {$kind ne "wire"} {
        continue
      }
      dict lappend extra [$net getName] \
        "      NEW $layer ( $x0 $y0 ) RECT ( 0 0 [expr {$x1 - $x0}] [expr {$y1 - $y0}] )"
      incr patches
    }
  }
  write_def $scratch.full.def
  def_net_entries $scratch.full.def $names $scratch.def $extra
  file delete $scratch.full.def
  set before 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr before
    }
  }
  read_def -floorplan_initialize $scratch.def
  set after 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      incr after
    }
  }
  if {$after != $before} {
    error "trunk_spacing: $after of $before trunk wires read back"
  }
  puts "trunk_spacing: $after trunk nets' wires written to DEF and read back with $patches rectangles"
  return $nets
}

# The other nets in rule-check markers with a trunk net, in boxes around
# each trunk net's wires on the given layers widened by the margin (um).
proc trunk_marker_nets {nets layer_names margin report} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $margin]
  set trunk [dict create]
  foreach net $nets {
    dict set trunk [$net getName] 1
  }
  set found [dict create]
  set index 0
  foreach net $nets {
    set boxes [net_wire_boxes $net $layer_names]
    if {[llength $boxes] == 0} {
      continue
    }
    set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
    foreach box $boxes {
      lassign $box layer bx0 by0 bx1 by1
      set x0 [expr {min($x0, $bx0)}]
      set y0 [expr {min($y0, $by0)}]
      set x1 [expr {max($x1, $bx1)}]
      set y1 [expr {max($y1, $by1)}]
    }
    incr index
    set file $report.$index.rpt
    set category trunk_spacing_$index
    drt::check_drc -box [list [expr {int($x0) - $reach}] [expr {int($y0) - $reach}] \
                          [expr {int($x1) + $reach}] [expr {int($y1) + $reach}]] \
      -output_file $file -marker_name $category
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
      if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
        continue
      }
      # names keep their escapes, so the sources are split, not read as a list
      set names {}
      set beside 0
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          if {[dict exists $trunk $name]} {
            set beside 1
          } else {
            lappend names $name
          }
        }
      }
      # markers of other nets alone are not the trunk's
      if {$beside} {
        foreach name $names {
          dict set found $name 1
        }
      }
    }
    close $channel
    set marker_category [$block findMarkerCategory $category]
    if {$marker_category ne "NULL"} {
      odb::dbMarkerCategory_destroy $marker_category
    }
  }
  set result {}
  foreach name [dict keys $found] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "trunk_spacing: marker names unknown net $name"
    }
    lappend result $net
  }
  return $result
}

# ----------------------------------------------------------------------------
# The trunk held fixed while the ECO routes
# ----------------------------------------------------------------------------

# The detailed router rips up and lays again any regular net in a marker,
# the trunk too: in runs P24 and P25 the ECO's route laid the west end of
# clock_feed_0_out again on M3 to M5 and left it open, so that sign-off's
# LVS, parasitics and routing checks failed on it. The router never routes
# a special net; it reads its wiring as fixed shapes at their drawn size.
# So, while the ECO routes, each trunk net's wiring is held as a special
# wire of the same shapes (each path at its rule's width, or the layer's
# on a taper, reaching its extension beyond its end points; each via in
# its place; each rectangle as drawn), and afterwards the regular wiring
# is read back from the DEF that trunk_wires_reread wrote.

# Shapes {wire layer x0 y0 x1 y1} and {via via x y} of the paths and vias
# of a net's regular wiring, as the DEF reader draws them.
proc wire_shapes {net} {
  set rule [$net getNonDefaultRule]
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  set ruled 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set last {}
      set ruled 0
      continue
    }
    if {$opcode == $odb::dbWireDecoder_RULE} {
      set ruled 1
      continue
    }
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      if {$ruled && $rule ne "NULL"} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
          set width [$layer_rule getWidth]
        }
      }
      set point [$decoder getPoint]
      lassign $point x y
      set ext [expr {[llength $point] > 2 ? [lindex $point 2] : $width / 2}]
      if {$last ne {}} {
        lassign $last x0 y0 ext0
        if {$ext0 < 0} {
          set ext0 [expr {$width / 2}]
        }
        set half [expr {$width / 2}]
        if {$y0 == $y} {
          if {$x0 <= $x} {
            set box [list [expr {$x0 - $ext0}] [expr {$y - $half}] [expr {$x + $ext}] [expr {$y + $width - $half}]]
          } else {
            set box [list [expr {$x - $ext}] [expr {$y - $half}] [expr {$x0 + $ext0}] [expr {$y + $width - $half}]]
          }
        } elseif {$x0 == $x} {
          if {$y0 <= $y} {
            set box [list [expr {$x - $half}] [expr {$y0 - $ext0}] [expr {$x + $width - $half}] [expr {$y + $ext}]]
          } else {
            set box [list [expr {$x - $half}] [expr {$y - $ext}] [expr {$x + $width - $half}] [expr {$y0 + $ext0}]]
          }
        } else {
          error "trunk_spacing: [$net getName] has a diagonal segment at $x $y"
        }
        lappend shapes [list wire $layer {*}$box]
      }
      set last [list $x $y $ext]
      continue
    }
    if {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      if {$opcode == $odb::dbWireDecoder_VIA} {
        error "trunk_spacing: [$net getName] uses the generated via [[$decoder getVia] getName]"
      }
      if {$last eq {}} {
        error "trunk_spacing: [$net getName] has a via without a point"
      }
      lassign $last x y
      lappend shapes [list via [$decoder getTechVia] $x $y]
      # the path goes on from the via on its other layer, at its width
      set last [list $x $y -1]
      continue
    }
    # rectangles are read from the DEF (trunk_def_rects), since the
    # decoder gives their corners to Tcl only by reference
  }
  return $shapes
}

# The rectangles {layer x0 y0 x1 y1} of each net's NETS entry in a DEF,
# by net name.
proc trunk_def_rects {def_file} {
  set tech [ord::get_db_tech]
  set rects [dict create]
  set channel [open $def_file]
  set name ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*- (\S+)} $line -> found]} {
      set name $found
    }
    if {[regexp {(\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
           $line -> layer_name x y dx0 dy0 dx1 dy1]} {
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL" || $name eq ""} {
        error "trunk_spacing: rectangle on $layer_name of net '$name' in $def_file"
      }
      dict lappend rects $name [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] \
                                  [expr {$x + $dx1}] [expr {$y + $dy1}]]
    }
  }
  close $channel
  return $rects
}

# Holds each net's wiring as a fixed special wire of the same shapes, its
# rectangles read from the DEF that trunk_wires_reread wrote. Returns the
# count of shapes.
proc trunk_nets_fix {nets def_file} {
  set rects [trunk_def_rects $def_file]
  set count 0
  foreach net $nets {
    set shapes [wire_shapes $net]
    if {[llength $shapes] == 0} {
      error "trunk_spacing: [$net getName] has no wiring to hold"
    }
    if {[dict exists $rects [$net getName]]} {
      foreach rect [dict get $rects [$net getName]] {
        lappend shapes [list rect {*}$rect]
      }
    }
    odb::dbWire_destroy [$net getWire]
    # a special net with global route guides stops the router (DRT-0218);
    # the held wiring needs none
    $net clearGuides
    # nor do its pins need access points, which the router, writing the
    # others back, cannot map for a special net (a crash in
    # dbITerm::setAccessPoint)
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
    $net setSpecial
    set swire [odb::dbSWire_create $net FIXED]
    foreach shape $shapes {
      set kind [lindex $shape 0]
      if {$kind eq "via"} {
        lassign $shape kind via x y
        odb::dbSBox_create $swire $via $x $y STRIPE
      } else {
        lassign $shape kind layer x0 y0 x1 y1
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
      }
      incr count
    }
  }
  return $count
}

# Gives the nets back their regular wiring from the DEF of their NETS
# entries that trunk_wires_reread wrote.
proc trunk_nets_release {nets def_file} {
  foreach net $nets {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "trunk_spacing: the router wired the held net [$net getName]"
    }
  }
  read_def -floorplan_initialize $def_file
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      error "trunk_spacing: [$net getName] not read back from $def_file"
    }
  }
}
