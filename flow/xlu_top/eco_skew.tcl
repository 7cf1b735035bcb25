# ============================================================================
# eco_skew.tcl
# Own register groups launched earlier on the routed tree of the unit top
# ============================================================================

# The own registers' tree routed later than the tree stage balanced it: by
# 26 ps on average in P15 and about 35 ps in P16, and by 60 to 66 ps for
# groups behind clock gate copies (design review DR-45). Those groups hold
# the column copies' outcome registers, whose paths into the tiles' control
# pins are the top's worst after routing (P15 -87.5 ps at sign-off, P16
# -113.9 ps at its final stage, launched at 598 ps against a middle of
# about 480 ps). Each such group stands behind delay stages that the tree
# stage added to reach the middle (flow/xlu_top/cts.tcl), so the ECO takes
# stages off again where the routed arrivals show them late.
#
# A group gives up one stage ahead of its gate or leaf while:
#   - the worst path that it launches misses setup,
#   - the worst path that it captures keeps more slack than that one after
#     the move, so that the worst of the two gains,
#   - every function path that it launches keeps eco_skew_hold of hold
#     slack beyond the stage's delay at each loaded corner, and
#   - each of its registers on a port path stays within eco_skew_port_limit
#     of the mean arrival at each corner, as sign-off's port skew asks.
# The stage's delay is read on the routed parasitics, as the difference of
# the arrivals at its output and its input. Groups are taken again after
# each pass, up to eco_skew_passes stages a group.
#
# The edit is made once the repair's incremental global route is open, so
# the router sees each reconnected net, and each gate or leaf that lost a
# stage is taken as changed, so that its nets are routed again.

set eco_skew_passes     3
set eco_skew_margin     5.0
set eco_skew_hold       15.0
set eco_skew_port_limit 40.0

source flow/lib/clock_balance.tcl

# Driver of the one-stage net ahead of an entry pin, where that driver is a
# delay stage of the tree; "" otherwise.
proc stage_ahead {entry} {
  set net [$entry getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match clock_delay_* [$inst getName]]} {
        return $inst
      }
    }
  }
  return ""
}

# Worst slack of the paths that find_timing_paths selects, in ps (1e9
# where none)
proc path_slack {args} {
  set path [lindex [find_timing_paths {*}$args] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}

# Worst hold slack of the paths that a set of cells launches, scan inputs
# aside: the flow leaves the scan enable free, so shift hops to the next
# register of a chain are timed too, and the repair that follows mends
# those with buffers on the scan input, which no function path crosses
# (P16: every late group's worst hold was such a hop, at 3 to 15 ps).
proc function_hold {cells} {
  foreach path [find_timing_paths -from $cells -path_delay min -group_path_count 500 \
                  -endpoint_path_count 1] {
    if {![string match */SI [get_full_name [get_property $path endpoint]]]} {
      return [get_property $path slack]
    }
  }
  return 1e9
}

proc own_clock_pins {} {
  global clock_name
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell ne "xlu_tile" && ![string match ICG* $cell]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Registers on port paths, and the mean clock arrival at each loaded corner
proc port_skew_setup {corners} {
  global clock_name skew_port_cells skew_means
  set skew_port_cells [dict create]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    lappend inputs $port
  }
  foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
    dict set skew_port_cells [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
    dict set skew_port_cells [get_full_name $cell] 1
  }
  set clock_pins [all_registers -clock_pins -clock $clock_name]
  set skew_means [dict create]
  foreach corner $corners {
    dict set skew_means $corner [mean_arrival $clock_pins $corner]
  }
}

# 1 where every port register of the group, one stage earlier, stays
# within the limit below the mean arrival
proc port_room_early {pins stage corners} {
  global skew_port_cells skew_means eco_skew_port_limit
  foreach pin $pins {
    if {![dict exists $skew_port_cells [get_full_name [get_cells -of_objects $pin]]]} {
      continue
    }
    foreach corner $corners {
      set early [expr {[pin_arrival $pin $corner] - [dict get $stage $corner]}]
      if {$early < [dict get $skew_means $corner] - $eco_skew_port_limit} {
        return 0
      }
    }
  }
  return 1
}

# Delay of a stage at each corner, from its input to its output
proc stage_delay {inst corners} {
  set delays [dict create]
  set in  [get_pins "[$inst getName]/A"]
  set out [get_pins "[$inst getName]/Y"]
  foreach corner $corners {
    dict set delays $corner [expr {[pin_arrival $out $corner] - [pin_arrival $in $corner]}]
  }
  return $delays
}

# The groups to move in one pass, as a list of {entry stage delays
# launch capture hold}; with apply, the stages are taken off
proc early_launch_pass {apply corners} {
  global eco_skew_margin eco_skew_hold
  set moves {}
  set kept_hold 0
  set kept_port 0
  dict for {entry pins} [clock_groups [own_clock_pins]] {
    set stage [stage_ahead $entry]
    if {$stage eq ""} {
      continue
    }
    set cells [get_cells -of_objects $pins]
    set launch [path_slack -from $cells -path_delay max]
    if {$launch >= 0} {
      continue
    }
    set data [get_pins -quiet -of_objects $cells -filter "name == D"]
    set capture [expr {[llength $data] ? [path_slack -to $data -path_delay max] : 1e9}]
    set delays [stage_delay $stage $corners]
    set step [dict get $delays [lindex $corners 0]]
    if {$capture - $step <= $launch + $eco_skew_margin} {
      continue
    }
    set hold [function_hold $cells]
    set hold_need [expr {$eco_skew_hold + [tcl::mathfunc::max {*}[dict values $delays]]}]
    if {$hold < $hold_need} {
      incr kept_hold
      continue
    }
    if {![port_room_early $pins $delays $corners]} {
      incr kept_port
      continue
    }
    lappend moves [list $entry $stage $delays $launch $capture $hold]
  }
  puts "eco skew: [llength $moves] groups to move, $kept_hold kept for hold, $kept_port kept at the port skew limit"
  foreach move $moves {
    lassign $move entry stage delays launch capture hold
    puts [format "eco skew: %s loses %s (%s), launch %.1f ps, capture %.1f ps, hold %.1f ps" \
      [[$entry getInst] getName] [$stage getName] $delays $launch $capture $hold]
    if {$apply} {
      take_stage_off $entry $stage
    }
  }
  return [llength $moves]
}

# The stage's input net drives the entry pin again; the gate or leaf is
# then taken as changed, so that its nets are routed again.
set skew_moved {}
proc take_stage_off {entry stage} {
  global skew_moved
  set input [[$stage findITerm A] getNet]
  set output [$entry getNet]
  $entry disconnect
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
  $entry connect $input
  lappend skew_moved [[$entry getInst] getName]
}

proc early_launch_groups {apply} {
  global clock_name skew_moved
  set clock_name [get_name [get_clocks clk]]
  set corners {ss ff}
  port_skew_setup $corners
  set moved 0
  for {set pass 1} {$pass <= $::eco_skew_passes} {incr pass} {
    set count [early_launch_pass $apply $corners]
    if {$count == 0 || !$apply} {
      break
    }
    incr moved $count
    # the port budgets' reference follows the mean arrival
    read_constraints
    port_skew_setup $corners
  }
  puts "eco skew: $moved stages taken off in all"
  return [lsort -unique $skew_moved]
}
