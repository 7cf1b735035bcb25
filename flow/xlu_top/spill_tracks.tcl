# ============================================================================
# spill_tracks.tcl
# Single tracks under tile pins that lie off the grid
# ============================================================================

# A tile pin on a layer that the origins could not align (a spilled pin)
# gets a track of its own at its centre, so that the router finds an access
# point on it. Without one, pin access stops on it (DRT-0073).
proc add_spill_tracks {block tile_master layers} {
  set added 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tile_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ni $layers} {
            continue
          }
          set rect [$iterm getBBox]
          set grid [$block findTrackGrid $layer]
          set pitch [$layer getPitch]
          if {[$layer getDirection] eq "VERTICAL"} {
            set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
            if {$centre ni [$grid getGridX]} {
              $grid addGridPatternX $centre 1 $pitch
              incr added
            }
          } else {
            set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
            if {$centre ni [$grid getGridY]} {
              $grid addGridPatternY $centre 1 $pitch
              incr added
            }
          }
        }
      }
    }
  }
  puts "spill tracks added: $added"
}
