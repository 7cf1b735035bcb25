# ============================================================================
# eco_slew.tcl
# Unit top: signal slew in the ECO, kept under the library limit
# ============================================================================

# Sign-off holds every signal pin to the library's default maximum
# transition, 320 ps at SS. Three steps keep the ECO's nets under it:
# - before the route, drivers of nets near the limit on the final stage's
#   extraction are sized up (slew_driver_sizing, below), so that the
#   partial route lays them out with room;
# - after the route, a cell slowed for hold by the threshold trims keeps
#   the slower threshold only while every load of its output stays under
#   the limit less eco_routed_slew_margin percent (eco_swap_allowed);
# - a load still over that after the trims takes faster thresholds on its
#   driver, which keep each footprint and wire as routed (eco_after_trims).
# The shared ECO calls eco_swap_allowed and eco_after_trims where they are
# defined; the top's ECO calls slew_driver_sizing as its repair begins.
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

# Before the route: a buffer or inverter whose net reaches a load at more
# than the limit less eco_sizing_slew_margin percent on the final stage's
# extraction is sized up, one drive step at a time on the same wire, until
# its loads read no more than the limit less eco_sizing_slew_target
# percent, no larger size is left, or a step would take less than
# eco_sizing_step_gain percent off (the wire's own delay then rules). A resized cell changes footprint, so
# the ECO's partial route lays its nets again. A size is taken back where
# its input pin would take its own driver's net over the first mark. The
# repair's slew margin alone marks only nets over the limit itself, and a
# threshold swap after the route takes at most about a tenth off a load's
# slew, so a net has to be laid out below the limit with room before the
# route.
set eco_sizing_slew_margin 15
set eco_sizing_slew_target 25
set eco_sizing_step_gain   3
set eco_drive_steps {
  BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24
  INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13
}

# The next larger drive of a buffer or inverter at the same threshold
proc larger_drive {master} {
  global eco_drive_steps
  if {![regexp {^((BUF|INV)x[0-9]+f?)(_ASAP7_75t_(R|L|SL))$} $master -> size family suffix]} {
    return ""
  }
  set index [lsearch -exact $eco_drive_steps $size]
  set next [lindex $eco_drive_steps [expr {$index + 1}]]
  if {$next eq "" || ![string match ${family}* $next]} {
    return ""
  }
  return $next$suffix
}

# The worst load slew in ps of the net that drives a cell's input
proc input_net_slew {cell} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1} {
      set worst [expr {max($worst, [net_load_slew $net])}]
    }
  }
  return $worst
}

proc slew_driver_sizing {} {
  global eco_signal_slew_limit eco_sizing_slew_margin eco_sizing_slew_target eco_sizing_step_gain
  set mark   [expr {$eco_signal_slew_limit * (1.0 - $eco_sizing_slew_margin / 100.0)}]
  set target [expr {$eco_signal_slew_limit * (1.0 - $eco_sizing_slew_target / 100.0)}]
  set marked 0
  set sized  0
  foreach net [get_nets *] {
    if {[[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} {
      continue
    }
    set worst [net_load_slew $net]
    if {$worst <= $mark} {
      continue
    }
    incr marked
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set start $worst
    set steps {}
    set name "a port"
    if {[llength $driver] == 1} {
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $driver]
      while {$worst > $target} {
        set current [get_property $cell ref_name]
        set larger [larger_drive $current]
        if {$larger eq ""} {
          break
        }
        swap_threshold $cell $larger
        set slew [net_load_slew $net]
        if {[input_net_slew $cell] > $mark || $slew > $worst * (1.0 - $eco_sizing_step_gain / 100.0)} {
          swap_threshold $cell $current
          break
        }
        lappend steps $larger
        set worst $slew
      }
    }
    if {[llength $steps] > 0} {
      incr sized
    }
    puts [format "eco sizing: net %s from %s, %.1f ps, then %.1f ps on the same wire after {%s}" \
            [get_full_name $net] $name $start $worst [join $steps " "]]
  }
  puts [format "eco sizing: %d nets over %.1f ps before the route, %d drivers sized up" $marked $mark $sized]
}

