# ============================================================================
# cts.tcl
# Unit top clock trunk, own branches and repair
# ============================================================================

source flow/lib/stage.tcl
source flow/lib/clock_balance.tcl

load_stage_corners 3_place
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set block     [ord::get_db_block]
set db        [ord::get_db]
set clock_net [[$block findBTerm $clock_trunk_port] getNet]

# ----------------------------------------------------------------------------
# Tile clock pins
# ----------------------------------------------------------------------------

set tile_pins {}
set own_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend tile_pins $iterm
  } else {
    lappend own_sinks $iterm
  }
}
if {[llength $tile_pins] == 0} {
  error "no hardened block is clocked from $clock_trunk_port"
}
set tile_master [[[lindex $tile_pins 0] getInst] getMaster]
set tile_clock  [[[lindex $tile_pins 0] getMTerm] getName]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Tile insertion delay
# ----------------------------------------------------------------------------

# The earliest or latest rising-edge latency from the tile's clock pin to
# its flops, as the tile's timing view states it
proc view_insertion {file cell pin kind} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp "cell\\s*\\(\"?$cell\"?\\)" $text]} {
    return ""
  }
  set scale 1.0
  if {[regexp {time_unit\s*:\s*"1ns"} $text]} {
    set scale 1000.0
  }
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    return ""
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
  set pattern [string map [list KIND $kind] \
    {KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)}]
  if {![regexp $pattern $body -> latency]} {
    return ""
  }
  return [expr {$latency * $scale}]
}

# The own registers are balanced to the middle of the tiles' flops. At the
# latest flop, as in P10, they ended 23 ps later than the middle, and the
# unit's insertion is set by its latest register.
set tile_insertion [dict create]
set tile_range [dict create]
foreach corner {ss ff} {
  if {[dict exists $tile_insertion_ps $corner]} {
    dict set tile_insertion $corner [dict get $tile_insertion_ps $corner]
    dict set tile_range $corner [list [dict get $tile_insertion_ps $corner] [dict get $tile_insertion_ps $corner]]
    continue
  }
  set views [expr {[info exists ::env(MACRO_VIEWS)] ? $::env(MACRO_VIEWS) : {}}]
  foreach view $views {
    set file [string map [list %c $corner] $view]
    set early [view_insertion $file [$tile_master getName] $tile_clock min]
    set late  [view_insertion $file [$tile_master getName] $tile_clock max]
    if {$early ne "" && $late ne ""} {
      dict set tile_insertion $corner [expr {($early + $late) / 2.0}]
      dict set tile_range $corner [list $early $late]
      break
    }
  }
  if {![dict exists $tile_insertion $corner]} {
    if {![dict exists $tile_insertion_budget_ps $corner]} {
      error "no $corner insertion delay for [$tile_master getName]: its view has none and no budget is set"
    }
    dict set tile_insertion $corner [dict get $tile_insertion_budget_ps $corner]
    dict set tile_range $corner [list [dict get $tile_insertion_budget_ps $corner] [dict get $tile_insertion_budget_ps $corner]]
  }
}
puts [format "tile insertion delay: %.1f to %.1f ps at ss, %.1f to %.1f ps at ff" \
  {*}[dict get $tile_range ss] {*}[dict get $tile_range ff]]

# ----------------------------------------------------------------------------
# Trunk buffers
# ----------------------------------------------------------------------------

set site_width 0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  break
}

# A trunk buffer is put on the site nearest its ideal point and held there,
# so that legalization moves the cells around it and not the tree.
proc place_on_site {inst x y anchor} {
  global block site_width
  set best ""
  set best_distance 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] - 4 * $site_width} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no row near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] for [$inst getName]"
  }
  set box [$best getBBox]
  set width [[$inst getMaster] getWidth]
  set site_x [expr {[$box xMin] + round(($x - $anchor - [$box xMin]) / double($site_width)) * $site_width}]
  set site_x [expr {max([$box xMin], min($site_x, [$box xMax] - $width))}]
  $inst setOrient [$best getOrient]
  $inst setLocation $site_x [$box yMin]
  $inst setPlacementStatus FIRM
}

# The buffer is centred on its point, or a leaf buffer on its output pin,
# because at the tiles' pin load a micron of wire costs about 3 ps.
proc trunk_buffer {name master_name x y {on_output 0}} {
  global block db
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no clock buffer $master_name"
  }
  set anchor [expr {[$master getWidth] / 2}]
  if {$on_output} {
    set box [lindex [[lindex [[$master findMTerm Y] getMPins] 0] getGeometry] 0]
    set anchor [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set inst [odb::dbInst_create $block $master $name]
  place_on_site $inst $x $y $anchor
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

proc drive {inst net} {
  [$inst findITerm A] connect $net
}

# ----------------------------------------------------------------------------
# H-tree over the array
# ----------------------------------------------------------------------------

# Tiles facing each other across a channel share one leaf point midway
# between their clock pins.
set leaves {}
set pending $tile_pins
while {[llength $pending] > 0} {
  set first [lindex $pending 0]
  lassign [pin_centre $first] x y
  set group [list $first]
  set rest {}
  foreach iterm [lrange $pending 1 end] {
    lassign [pin_centre $iterm] other_x other_y
    if {abs($other_y - $y) < [ord::microns_to_dbu 1.0] && abs($other_x - $x) < [ord::microns_to_dbu $clock_leaf_reach]} {
      lappend group $iterm
    } else {
      lappend rest $iterm
    }
  }
  set sum_x 0
  foreach iterm $group {
    incr sum_x [lindex [pin_centre $iterm] 0]
  }
  lappend leaves [list [expr {$sum_x / [llength $group]}] $y $group]
  set pending $rest
}

# Each node splits its leaves in halves across x while their columns
# differ, then across y, and sits at the centre of their bounding box, so
# every leaf is the same wire length and depth from the root.
proc tree_node {leaves path} {
  global clock_trunk_buffer clock_leaf_buffer clock_leaf_per_tile row_height
  set xs [lsort -unique -integer [lmap leaf $leaves {lindex $leaf 0}]]
  set ys [lsort -unique -integer [lmap leaf $leaves {lindex $leaf 1}]]
  set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]

  # A leaf node drives the tile pins of its channel, through one buffer
  # for each tile where the tiles' pin load needs it, one row apart.
  if {[llength $leaves] == 1} {
    set pins [lindex $leaves 0 2]
    if {!$clock_leaf_per_tile} {
      set inst [trunk_buffer clock_leaf_$path $clock_leaf_buffer $x $y]
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect [[$inst findITerm Y] getNet]
      }
      return [list $inst]
    }
    set insts {}
    foreach iterm $pins {
      set row_offset [expr {(2 * [llength $insts] - 1) * $row_height}]
      set inst [trunk_buffer clock_leaf_${path}_[llength $insts] $clock_leaf_buffer \
        $x [expr {$y + $row_offset}] 1]
      $iterm disconnect
      $iterm connect [[$inst findITerm Y] getNet]
      lappend insts $inst
    }
    return $insts
  }

  set axis [expr {[llength $xs] > 1 ? 0 : 1}]
  set sorted [lsort -integer -index $axis $leaves]
  set half [expr {[llength $sorted] / 2}]
  set inst [trunk_buffer clock_node_$path $clock_trunk_buffer $x $y]
  set output [[$inst findITerm Y] getNet]
  foreach child [concat [tree_node [lrange $sorted 0 [expr {$half - 1}]] ${path}0] \
                        [tree_node [lrange $sorted $half end] ${path}1]] {
    drive $child $output
  }
  return [list $inst]
}

set root [lindex [tree_node $leaves r] 0]

# ----------------------------------------------------------------------------
# Feed from the clock pin to the root
# ----------------------------------------------------------------------------

lassign [pin_centre [$block findBTerm $clock_trunk_port]] port_x port_y
set root_x [[$root getBBox] xMin]
set root_y [[$root getBBox] yMin]
set feed_start [expr {$port_x + [ord::microns_to_dbu $clock_port_offset]}]
set feed_stages [expr {int(ceil(abs($root_x - $feed_start) / double([ord::microns_to_dbu $clock_feed_spacing])))}]

set feed {}
for {set stage 0} {$stage < $feed_stages} {incr stage} {
  set x [expr {$feed_start + $stage * ($root_x - $feed_start) / $feed_stages}]
  set y [expr {$port_y + $stage * ($root_y - $port_y) / $feed_stages}]
  lappend feed [trunk_buffer clock_feed_$stage $clock_trunk_buffer $x $y]
}
foreach iterm $own_sinks {
  $iterm disconnect
}

# The port drives one small buffer beside it, which takes the first feed
# stage and the own branch. The port's driver then sees a few fF instead
# of two large inputs (62 ps at the pin in run P8).
set port_buffer [trunk_buffer clock_port_buffer $clock_port_buffer $feed_start \
  [expr {$port_y + 2 * $row_height}]]
drive $port_buffer $clock_net
set feed_net [[$port_buffer findITerm Y] getNet]
drive [lindex $feed 0] $feed_net
for {set stage 1} {$stage < $feed_stages} {incr stage} {
  drive [lindex $feed $stage] [[[lindex $feed [expr {$stage - 1}]] findITerm Y] getNet]
}
drive $root [[[lindex $feed end] findITerm Y] getNet]

# ----------------------------------------------------------------------------
# Branch of the top's own registers
# ----------------------------------------------------------------------------

# The branch leaves the pin beside the first feed buffer. Delay stages are
# added ahead of its tap once the tree below is built.
set tap_net $feed_net
# The tap and its delay stages are held on sites beside the port buffer.
# Legalized among the strip's cells, the first stage moved 126 um east and
# its wire slowed the port buffer, and so every tile pin, by 21 ps (run
# P11's first tree); a stage moved after the balance shifts every own
# register.
set tap [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clock_own_tap]
place_on_site $tap $feed_start [expr {$port_y + 4 * $row_height}] [expr {[[$tap getMaster] getWidth] / 2}]
set branch_net [odb::dbNet_create $block clock_own]
$branch_net setSigType CLOCK
[$tap findITerm A] connect $tap_net
[$tap findITerm Y] connect $branch_net
foreach iterm $own_sinks {
  $iterm connect $branch_net
}

# Clock gates of register groups spread over the die
# Each column's settings copies sit beside their tiles and the strip, and
# under one gate their tree spread 480 to 616 ps at SS (run P11's first
# tree), so every gate spread wider than 40 um drives a part through a
# copy of its own, and the balance below moves each part alone. A gate
# that is not split stays where placement put it, beside its enable logic,
# since a tree follows it here.
source flow/lib/gate_split.tcl
puts "clock gate copies: [split_wide_gates 40.0 "" 0]"
detailed_placement

# With -clk_nets the tree builder gives a tree only to the nets named, so
# every clock gate's output is listed beside the branch. The builder splits
# the names at spaces itself, so they go as one plain string and keep the
# escaped brackets of the netlist.
proc gated_nets {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend nets [$output getName]
      }
    }
  }
  return $nets
}

set apb_net [[$block findBTerm $clock_apb_port] getNet]
set tree_nets [concat [list [$branch_net getName]] [gated_nets $branch_net] \
  [list [$apb_net getName]] [gated_nets $apb_net]]
puts "tree nets: [llength $tree_nets]"

# ----------------------------------------------------------------------------
# Clock wire estimates
# ----------------------------------------------------------------------------

# The trunk's wide wires are estimated as M7 (clock.tcl). The own branch is
# routed at the minimum width among signal wires, and in run P24 its nets
# of 100 um and more extracted at 17.6 ohm and 0.187 fF a micron, two
# thirds of it coupling, against 12.5 ohm and 0.147 fF for M7. Balanced on
# the M7 estimate, its groups were clocked 34 to 89 ps later after routing
# than balanced. With the values below, the placement estimate of P24's
# own tree came within 4 ps of its routed group means (standard deviation
# 14 ps), but the trunk's tile pins read 81 ps late. The tree builder and
# the balance therefore read the own estimate, and the tiles' arrivals,
# which set the balance's target, the trunk's.
set own_wire_resistance  0.0176
set own_wire_capacitance 0.187

proc clock_estimate {wires} {
  global own_wire_resistance own_wire_capacitance
  if {$wires eq "trunk"} {
    source flow/xlu_top/clock.tcl
  } else {
    set_wire_rc -clock -resistance $own_wire_resistance -capacitance $own_wire_capacitance
  }
  estimate_parasitics -placement
}

# The tree builder's wire repair takes any buffer, so SLVT is barred while
# it runs to keep the tree on LVT cells.
clock_estimate own
repair_clock_inverters
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use_cells

# The tree builder's upper levels take their loads by the points of its
# own H-tree, and in run P13 one BUFx12 (clkbuf_3_7__f_clock_own_regs)
# drove 15 registers spread over 222 um, at 153.8 ps of slew at TT where
# 60 ps is the limit; buffers under gate copies spread up to 165 um. Every
# buffer of the builder whose loads spread wider than the span is cut into
# parts as the gates are, each driven by a copy on the same input at the
# middle of its part, before the balance below measures the groups.
# Every other leaf moves to the middle of its loads, and the builder's
# clock-net repair buffers count as leaves: in P14's final stage the clock
# pins over the slew limit hung from leaves left 55 to 110 um from their
# loads at the builder's H-tree points or along the repaired wire
# (clkbuf_3_4__f_clock_own_regs at x = 127.5 um with its 18 registers at
# x = 1 to 24 um), and from repair buffers whose loads spread 87 and 136 um.
# Parts of a leaf's loads, each spread no wider than the span or holding a
# single load. The shared cut stops at eight parts, and in a first tree
# stage of run P18 without this, one of eight parts still held column 0's
# and column 1's ctl_valid registers 209 um apart (98.7 ps of slew at TT
# estimated).
proc split_until_span {sinks span} {
  set parts {}
  foreach part [split_by_span $sinks $span] {
    lassign [sink_box_centre $part] x y spread
    if {$spread > $span && [llength $part] > 1 && [llength $part] < [llength $sinks]} {
      lappend parts {*}[split_until_span $part $span]
    } else {
      lappend parts $part
    }
  }
  return $parts
}

proc split_wide_buffers {span_um} {
  set block [ord::get_db_block]
  set split_span [ord::microns_to_dbu $span_um]
  set copies 0
  set centred 0
  set dummies_removed 0
  set buffers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_* $name]} {
      lappend buffers $inst
    } elseif {[regexp {^wire[0-9]+$} $name]} {
      # the builder's clock-net repair buffers (its wire repair names them
      # so; on signal nets the same names come from placement repair)
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        lappend buffers $inst
      }
    }
  }
  foreach inst $buffers {
    set master [$inst getMaster]
    set output [$inst findITerm Y]
    set input  [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    # Only a leaf is cut, one that drives registers, gates or inverters
    # and no buffer: in run P14 cut buffers of the upper levels left their
    # parents' wires 90 to 100 ps long after routing, and the own
    # registers' mean arrival moved about 60 ps later than the tree stage
    # had balanced it.
    set sinks {}
    set dummies {}
    set drives_buffer 0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        if {[string match clkload* [[$iterm getInst] getName]]} {
          lappend dummies [$iterm getInst]
          continue
        }
        lappend sinks $iterm
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set drives_buffer 1
        }
      }
    }
    if {[llength $sinks] < 2 || $drives_buffer} {
      continue
    }
    # The builder's dummy loads balance its own H-tree, which a moved or cut
    # leaf no longer follows; the balance below sets the groups' delays. In
    # release run R1 one cut part held a register and a dummy load 108 um
    # apart (clock_split_27), and the register's clock pin saw 96.8 ps of
    # slew at TT; a dummy buffer also kept its leaf from being cut at all.
    foreach dummy $dummies {
      odb::dbInst_destroy $dummy
      incr dummies_removed
    }
    lassign [sink_box_centre $sinks] x y span
    if {$span <= $split_span} {
      place_centred $inst $x $y
      incr centred
      continue
    }
    set parts [split_until_span $sinks $split_span]
    lassign [sink_box_centre [lindex $parts 0]] part_x part_y
    place_centred $inst $part_x $part_y
    foreach part [lrange $parts 1 end] {
      set name clock_split_$copies
      set copy [odb::dbInst_create $block $master $name]
      [$copy findITerm A] connect [$input getNet]
      set net [odb::dbNet_create $block ${name}_out]
      $net setSigType CLOCK
      [$copy findITerm Y] connect $net
      lassign [sink_box_centre $part] part_x part_y
      place_centred $copy $part_x $part_y
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
  }
  return [list $copies $centred $dummies_removed]
}
puts [format "clock buffer copies: %d, leaf buffers moved to their loads' middle: %d, dummy loads removed: %d" \
  {*}[split_wide_buffers $clock_split_span]]
detailed_placement

# The trunk is finished, so timing repair may not buffer or resize it.
# Global connection skips untouchable cells, so it comes first.
global_connect
set_dont_touch [get_nets {clock_feed_* clock_node_* clock_leaf_*}]
set_dont_touch [get_cells {clock_port_* clock_feed_* clock_node_* clock_leaf_*}]

# The trunk's long wires take three times the width and spacing on M6 and
# M7, which cuts their resistance to a third and keeps signal neighbours
# off them. The width is an odd multiple of the minimum: at twice the
# minimum, the rule deck flags every end of a trunk wire that no via pad
# widens (M6.W.3, 14 markers in run P13). The spacing clears the layers'
# 72 nm rule for wires over the minimum width.
set trunk_widths {}
set trunk_spacings {}
foreach layer_name $clock_trunk_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  lappend trunk_widths $layer_name [expr {3 * [ord::dbu_to_microns [$layer getWidth]]}]
  lappend trunk_spacings $layer_name [expr {3 * [ord::dbu_to_microns [$layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $trunk_widths -spacing $trunk_spacings
foreach net [get_nets {clock_port_* clock_feed_* clock_node_* clock_leaf_*}] {
  assign_ndr -ndr clock_trunk -net [get_full_name $net]
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Balance of the own registers to the tiles' flops
# ----------------------------------------------------------------------------

foreach clock [all_clocks] {
  if {[get_full_name [get_property $clock sources]] eq $clock_trunk_port} {
    set clock_name [get_name $clock]
  }
}
set tile_clock_pins [get_pins -of_objects [get_nets clock_leaf_*] -filter "direction == input"]
set own_clock_pins {}
foreach pin [all_registers -clock_pins -clock $clock_name] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell ne [$tile_master getName] && ![string match ICG* $cell]} {
    lappend own_clock_pins $pin
  }
}

proc own_groups {} {
  global own_clock_pins
  return [clock_groups $own_clock_pins clock_own_tap]
}

# The target is read once, since the tap's stages barely load the feed.
clock_estimate trunk
set flop_middle [expr {[mean_arrival $tile_clock_pins ss] + [dict get $tile_insertion ss]}]
clock_estimate own

proc own_target {} {
  global flop_middle
  return $flop_middle
}

# The tap takes the delay that every group needs, one stage at a time with
# the arrivals measured after each, since the first stage's step misread
# the others by half and overshot by 140 ps (run P8). Each group then takes
# its own remainder in stages of the last measured step.
set tap_input [$tap findITerm A]
set target [own_target]
set shortfall [expr {$target - [mean_arrival $own_clock_pins ss]}]
puts [format "own registers %.1f ps early of the tiles' flops at ss" $shortfall]

set groups [own_groups]
proc earliest_need {groups target} {
  set need 1e9
  dict for {entry pins} $groups {
    set need [expr {min($need, $target - [mean_arrival $pins ss])}]
  }
  return $need
}
proc hold_tap_stage {index} {
  global tap_input feed_start port_y row_height
  set net [$tap_input getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      place_on_site $inst [expr {$feed_start + ($index % 20) * [ord::microns_to_dbu 1.0]}] \
        [expr {$port_y + (6 + 2 * ($index / 20)) * $row_height}] [expr {[[$inst getMaster] getWidth] / 2}]
    }
  }
}

set step 0.0
set tap_stages 0
set need [earliest_need $groups $target]
while {$tap_stages < $clock_delay_limit && $need > $step / 2} {
  delay_ahead $tap_input 1
  hold_tap_stage $tap_stages
  incr tap_stages
  estimate_parasitics -placement
  set target [own_target]
  set after [earliest_need $groups $target]
  set step [expr {$need - $after}]
  if {$step <= 0} {
    error "a $clock_delay_buffer stage adds no delay to the own branch"
  }
  set need $after
}
# Where the latest group already reaches the middle, the tap takes no
# stage (run P14's first tree: the own registers 80.5 ps early on average,
# with one group at or past the middle), and the step is measured on the
# group that needs the most, which keeps that stage.
proc group_needs {groups target} {
  set needs {}
  dict for {entry pins} $groups {
    lappend needs [list $entry [expr {$target - [mean_arrival $pins ss]}]]
  }
  return [lsort -real -index 1 $needs]
}
if {$step == 0.0} {
  set needs [group_needs $groups $target]
  puts [format "own register groups %.1f to %.1f ps early of the tiles' middle at ss, no tap stage" \
    [lindex $needs 0 1] [lindex $needs end 1]]
  lassign [lindex $needs end] far far_need
  if {$far_need <= 0} {
    error "every own register group arrives at or after the tiles' middle"
  }
  # A chain's stages each add more than its first (P14's first tree: 16.2 ps
  # measured on one stage, groups of ten stages about 80 ps late), so the
  # step is the mean over up to four stages.
  set far_pins [dict get $groups $far]
  set before [mean_arrival $far_pins ss]
  set trial 0
  while {$trial < 4 && ($trial == 0 || $far_need - $trial * $step > 1.5 * $step)} {
    delay_ahead $far 1
    incr trial
    estimate_parasitics -placement
    set step [expr {([mean_arrival $far_pins ss] - $before) / $trial}]
    if {$step <= 0} {
      error "a $clock_delay_buffer stage adds no delay to the own registers"
    }
  }
}

# A group takes a last stage only where it needs three quarters of one, so
# that groups rather end early than late: the latest register sets the
# unit's insertion (own registers up to 620 ps at SS in P9, against tile
# flops at 568 ps).
set target [own_target]
dict for {entry pins} $groups {
  set need [expr {$target - [mean_arrival $pins ss]}]
  set count [expr {min($clock_delay_limit, max(0, int(floor($need / $step + 0.25))))}]
  delay_ahead $entry $count
}
estimate_parasitics -placement
puts [format "%d delay stages of %.1f ps, own registers %.1f ps early at ss" $delay_stages $step \
  [expr {[own_target] - [mean_arrival $own_clock_pins ss]}]]

# Each group is measured again and takes stages off or on where it ends
# more than three quarters of a step from the middle, since a chain's
# delay is not a multiple of one step.
proc remove_stage_ahead {iterm} {
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq "" || [llength [$net getITerms]] != 2} {
    return 0
  }
  set inst [$driver getInst]
  if {![string match clock_delay_* [$inst getName]]} {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  $iterm connect $input
  return 1
}
for {set pass 1} {$pass <= 3} {incr pass} {
  set target [own_target]
  set removed 0
  set added 0
  dict for {entry pins} $groups {
    set offset [expr {[mean_arrival $pins ss] - $target}]
    if {$offset > 0.75 * $step} {
      set count [expr {int(floor($offset / $step + 0.25))}]
      for {set stage 0} {$stage < $count && [remove_stage_ahead $entry]} {incr stage} {
        incr removed
      }
    } elseif {$offset < -0.75 * $step} {
      set count [expr {int(floor(-$offset / $step + 0.25))}]
      delay_ahead $entry $count
      incr added $count
    }
  }
  estimate_parasitics -placement
  set window [group_window $groups ss]
  puts [format "balance pass %d: %d stages off, %d on, group means %.1f to %.1f ps at ss, middle %.1f ps" \
    $pass $removed $added {*}$window [own_target]]
  if {$removed + $added == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Legalization and tree report
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement

# Tile pins are read on the trunk's estimate and own registers on their
# own, and the trunk's estimate is left in place for the repair.
proc report_tile_arrivals {file} {
  global tile_clock_pins own_clock_pins tile_insertion tile_range clock_leaf_spread
  clock_estimate trunk
  set channel [open $file w]
  puts $channel [format "%-28s %9s %9s" pin ss_ps ff_ps]
  set spread [dict create]
  foreach pin $tile_clock_pins {
    set row [list [get_full_name $pin]]
    foreach corner {ss ff} {
      set arrival [pin_arrival $pin $corner]
      dict lappend spread $corner $arrival
      lappend row $arrival
    }
    puts $channel [format "%-28s %9.1f %9.1f" {*}$row]
  }
  puts $channel ""

  clock_estimate own
  set own [dict create]
  foreach corner {ss ff} {
    set own_low 1e9
    set own_high -1e9
    set own_sum 0.0
    foreach pin $own_clock_pins {
      set arrival [pin_arrival $pin $corner]
      set own_low [expr {min($own_low, $arrival)}]
      set own_high [expr {max($own_high, $arrival)}]
      set own_sum [expr {$own_sum + $arrival}]
    }
    dict set own $corner [list $own_low $own_high [expr {$own_sum / [llength $own_clock_pins]}]]
  }
  clock_estimate trunk

  set limit_exceeded {}
  foreach corner {ss ff} {
    set arrivals [dict get $spread $corner]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    lassign [dict get $own $corner] own_low own_high own_mean
    set tile_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set flop_mean [expr {$tile_mean + [dict get $tile_insertion $corner]}]
    puts $channel [format "%s tile pins      %7.1f to %7.1f ps, spread %5.1f ps" $corner $low $high [expr {$high - $low}]]
    lassign [dict get $tile_range $corner] early late
    puts $channel [format "%s tile flops     %7.1f to %7.1f ps, middle %7.1f ps" $corner \
      [expr {$low + $early}] [expr {$high + $late}] $flop_mean]
    puts $channel [format "%s own registers  %7.1f to %7.1f ps, mean %7.1f ps, %d pins" $corner \
      $own_low $own_high $own_mean [llength $own_clock_pins]]
    set all_low [expr {min($own_low, $low + $early)}]
    set all_high [expr {max($own_high, $high + $late)}]
    puts $channel [format "%s all flops      %7.1f to %7.1f ps, skew %5.1f ps" $corner $all_low $all_high [expr {$all_high - $all_low}]]
    if {$high - $low > $clock_leaf_spread} {
      lappend limit_exceeded $corner
    }
  }
  close $channel
  puts [read [set channel [open $file]]]
  close $channel
  if {[llength $limit_exceeded] > 0} {
    error "tile clock pins spread beyond $clock_leaf_spread ps at $limit_exceeded, see $file"
  }
}

report_tile_arrivals $report_dir/4_cts.tiles.rpt
report_clock_tree_figures $report_dir/4_cts.clock.rpt

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

save_stage 4_1_tree
report_stage 4_1_tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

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

report_tile_arrivals $report_dir/4_cts.tiles.rpt
report_clock_tree_figures $report_dir/4_cts.clock.rpt
save_stage 4_cts
report_stage 4_cts
