# ============================================================================
# cts.tcl
# Lane tile clock tree and repair on the propagated clock
# ============================================================================

source flow/lib/stage.tcl
source flow/lib/clock_balance.tcl

load_stage_corners 3_place
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M5 -clock M4-M5
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Each entry gate is the leaf driver of its registers: sized up and placed
# at the middle of their spread, it drives them without a tree of its own,
# so that every gated group is one gate below the tree's leaves. A group
# spread wider than the split span is cut into two to eight parts, each
# with a copy of the gate at its middle on the same enable. With one gate
# for all, 96 clock pins of T13 saw 100 ps of slew at TT, and buffers below
# the gate (T14 to T17) put a stage more under every wide group, to which
# the balance then delayed all others (240 ps of insertion at SS in T14).
source flow/lib/gate_split.tcl
set db [ord::get_db]
set split_groups [split_wide_gates $clock_gate_split_span [$db findMaster $clock_gate_cell] 1]
puts "clock gate copies for split groups: $split_groups"
detailed_placement
estimate_parasitics -placement

# The tree is built here rather than by the tree builder, whose levels
# above the gates and balancing between gated and free registers left 81 ps
# of spread in run T12. The root buffer stands at the clock pin and feeds
# one branch buffer for each half of the tile, each branch feeds four leaf
# buffers at the centres of its quarters' sinks, and every leaf drives
# gates and the drivers of free registers, so that every register is four
# cells below the pin.
foreach clock [all_clocks] {
  set clock_source [get_property $clock sources]
}
set clock_net [[$block findBTerm [get_full_name $clock_source]] getNet]

proc sink_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}


# A buffer at a point, driving the given sinks on a clock net of its own
proc clock_driver {name master_name x y sinks} {
  global block db
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  return [$inst findITerm A]
}

set gates {}
set free {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates $iterm
  } else {
    lappend free $iterm
  }
}
puts "clock sinks: [llength $gates] gates, [llength $free] free registers"

# Free registers in groups of about a gate's size, each behind a driver.
# A group spread wider than the gates' split span is cut as a gate's
# group is: in T21 one driver of 30 registers over 35 by 29 um gave them
# 85.6 ps of clock slew at TT.
set free_inputs {}
set index 0
foreach group [split_sinks $free $clock_free_depth] {
  foreach part [split_by_span $group [ord::microns_to_dbu $clock_gate_split_span]] {
    lassign [sink_centre $part] x y
    lappend free_inputs [clock_driver clock_free_$index $clock_free_buffer $x $y $part]
    incr index
  }
}
puts "free register drivers: $index"

# leaves over the gates and free drivers, two branches and the root
set leaf_inputs {}
set index 0
foreach group [split_sinks [concat $gates $free_inputs] 3] {
  lassign [sink_centre $group] x y
  lappend leaf_inputs [clock_driver clock_leaf_$index $clock_leaf_buffer $x $y $group]
  incr index
}
set branch_inputs {}
set index 0
foreach group [split_sinks $leaf_inputs 1] {
  lassign [sink_centre $group] x y
  lappend branch_inputs [clock_driver clock_branch_$index $clock_branch_buffer $x $y $group]
  incr index
}
set pin_box [[$block findBTerm [get_full_name $clock_source]] getBBox]
set root_input [clock_driver clock_root $clock_root_buffer \
  [expr {[$pin_box xMin] - [ord::microns_to_dbu $clock_root_inset]}] \
  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $branch_inputs]
$root_input connect $clock_net

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance of the register groups
# ----------------------------------------------------------------------------

# Every group of registers behind one gate or one free driver is delayed,
# a buffer stage a round with the arrivals measured again after each,
# until it lies within the tolerance of the latest group.
set clock_name [get_name $clock]
set clock_pins [all_registers -clock_pins -clock $clock_name]
set groups [clock_groups $clock_pins]
lassign [group_window $groups ss] low high
puts [format "clock groups: %d, means %.1f to %.1f ps at ss" [dict size $groups] $low $high]

for {set round 0} {$round < $clock_delay_limit} {incr round} {
  set early {}
  set high -1e9
  set means [dict create]
  dict for {entry pins} $groups {
    set arrival [mean_arrival $pins ss]
    dict set means $entry $arrival
    set high [expr {max($high, $arrival)}]
  }
  dict for {entry arrival} $means {
    if {$arrival < $high - $clock_tolerance} {
      lappend early $entry
    }
  }
  if {[llength $early] == 0} {
    break
  }
  foreach entry $early {
    delay_ahead $entry 1
  }
  estimate_parasitics -placement
}
set step 0.0
lassign [group_window $groups ss] low high
puts [format "%d delay stages of %.1f ps, group means %.1f to %.1f ps at ss" $delay_stages $step $low $high]

detailed_placement
estimate_parasitics -placement

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

detailed_placement
estimate_parasitics -placement
report_clock_tree_figures $report_dir/4_cts.clock.rpt
save_stage 4_1_tree
report_stage 4_1_tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set_max_fanout $max_fanout [current_design]
repair_design
repair_timing -setup -setup_margin $setup_margin

# The chain input buffers of the scan stitch are free from here on, since
# hold repair buffers their port nets.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_input_buffer* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_supply
estimate_parasitics -placement

report_clock_tree_figures $report_dir/4_cts.clock.rpt
save_stage 4_cts
report_stage 4_cts
