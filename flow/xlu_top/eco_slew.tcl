# ============================================================================
# eco_slew.tcl
# Unit top: signal slew after the ECO's route, kept under the library limit
# ============================================================================

# Sign-off holds every signal pin to the library's default maximum
# transition, 320 ps at SS. The repair at the ECO's start reads the final
# stage's extraction and, although given a 10% slew margin, takes only the
# nets over the limit itself: on run P28's final database it found two and
# left net58899 at 316.4 ps, which read 320.3 ps after the ECO's route.
# The threshold swaps that follow the ECO's route read its own extraction
# and, for hold, make cells slower.
# There a cell slowed for hold keeps the slower threshold only while every
# load of its output stays under the limit less eco_routed_slew_margin
# percent, and a load still over that after the trims takes faster
# thresholds on its driver, which keep each footprint and wire as routed.
# The shared ECO calls eco_swap_allowed and eco_after_trims where they are
# defined.
set eco_signal_slew_limit  320.0
set eco_routed_slew_margin 5

proc routed_slew_limit {} {
  global eco_signal_slew_limit eco_routed_slew_margin
  return [expr {$eco_signal_slew_limit * (1.0 - $eco_routed_slew_margin / 100.0)}]
}

# The worst slew in ps over the loads of a net
proc net_load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

proc eco_swap_allowed {cell} {
  set limit [routed_slew_limit]
  foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if {[llength $net] == 1 && [net_load_slew $net] > $limit} {
      return 0
    }
  }
  return 1
}

# Every signal net whose loads reach a slew over the limit less the margin
# is reported; a standard-cell driver is made faster one threshold at a
# time until its loads are under it or no faster threshold is left. A net
# driven from a port or a tile pin is only reported.
proc eco_after_trims {} {
  set limit [routed_slew_limit]
  set over 0
  set mended 0
  foreach net [get_nets *] {
    if {[[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} {
      continue
    }
    set worst [net_load_slew $net]
    if {$worst <= $limit} {
      continue
    }
    incr over
    set start $worst
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set name "a port"
    set swaps {}
    if {[llength $driver] == 1} {
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $driver]
      while {$worst > $limit} {
        set faster [threshold_variant [get_property $cell ref_name] 1]
        if {$faster eq ""} {
          break
        }
        swap_threshold $cell $faster
        lappend swaps $faster
        set worst [net_load_slew $net]
      }
      set hold [worst_slack_at $driver min]
    } else {
      set hold 1e9
    }
    if {$worst <= $limit} {
      incr mended
    }
    puts [format "eco slew: net %s from %s, %.1f ps, then %.1f ps after swaps {%s}, hold through it %.1f ps" \
            [get_full_name $net] $name $start $worst [join $swaps " "] $hold]
  }
  puts [format "eco slew: %d nets over %.1f ps after the trims, %d brought under it" $over $limit $mended]
}
