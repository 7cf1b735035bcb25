# ============================================================================
# eco.tcl
# Unit top timing and electrical repair on the routed database
# ============================================================================

source flow/lib/stage.tcl

# Hold into a tile is read from its timing view, which flat timing reads
# up to 6 ps worse. Setup into a tile reads up to 47 ps worse in flat
# timing than in the top's own view of the tile (run P13 with T23: the
# operand wires into tile 13, -18.5 ps here and -65.5 ps flat). A 50 ps
# margin changed 2,838 cells in P14's first ECO, and its partial route
# stopped in its third pass on a flop's scan enable without an access
# point (DRT-1231), so setup is repaired to the 20 ps of P13's ECO.
set eco_setup_margin  20
# Run P26's repair took hold to +12.0 ps and its routed database read
# -1.3 ps (a reduction return register into a queue slot's scan input),
# so hold is repaired with 3 ps more.
set eco_hold_margin   15
set eco_slew_margin   10

# Scan inputs of the top's own chain flops take up to three buffers for
# hold, as on the tile.
set eco_port_chain    3
set eco_port_buffer   BUFx2_ASAP7_75t_SL
set eco_port_room     22
set eco_input_buffer  BUFx2_ASAP7_75t_L
set eco_trim_passes   2

# The top's detailed route takes hours, so only the changed nets are
# routed again.
# Without the global routes of unchanged nets rebuffering stops (RSZ-0074),
# so setup is repaired by sizes and thresholds alone.
set eco_setup_buffering -skip_buffering
set eco_incremental   1
set eco_reroute_all   0

# The nets of cells beside each changed cell are routed again with the
# repair's, so that a new neighbour cannot leave an untouched pin without
# access (DRT-1231). Without them, release run R1's ECO stopped twice so
# and spent two retries of about an hour each; the second, destroying the
# wires of 512 nets at once, ended with 898 router markers.
set eco_neighbour_halo 0.5

# The wide clock trunk is not among those neighbours: it is routed and
# fixed ahead of the signal nets, and a trunk net routed again would come
# back without the keep-outs below. The lists of changed nets are read
# where the shared ECO sets them: changed_cells just before the neighbours
# are added, neighbour_nets just after.
proc eco_changed_mark {args} {
  global changed_nets eco_changed_before
  set eco_changed_before [dict create]
  foreach name [dict keys $changed_nets] {
    dict set eco_changed_before $name 1
  }
}
#
# Nor are the other clock nets. The repair reads the clock arrivals on the
# routed tree, and a clock net routed again moves them after it: in run
# P25's ECO 493 of the 895 clock nets were routed again as neighbours, among
# them clknet_1_0_0_clock_own, so that the FF capture clock of
# u_reduce_return.g_stage[5] came 18 ps later after the route than the hold
# repair had read it (+12.0 ps estimated, -16.1 ps at sign-off). In that
# ECO the wiring of 493 of the 895 clock nets changed. A clock
# net is routed again only where the repair changed one of its own cells,
# or where the router rips it up for a marker.
#
# Nor are nets with a tile pin. A tile's pins are 96 by 24 nm stubs at its
# edge, and a routed wire can end on one away from its access point: run
# P18's ECO stopped three times on g_tile[2].u_tile/net4_out[39] (DRT-1231),
# whose net reached the tile from a repeater 113 um away that the repair
# had not touched, only a cell beside it. Such a net is routed again only
# where the repair changed one of its own cells.
proc eco_trunk_neighbours_drop {args} {
  global changed_nets eco_changed_before neighbour_nets
  set dropped 0
  set clock_nets 0
  set tile_nets 0
  foreach name [dict keys $changed_nets] {
    if {[dict exists $eco_changed_before $name]} {
      continue
    }
    set net [dict get $changed_nets $name]
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      dict unset changed_nets $name
      incr dropped
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      dict unset changed_nets $name
      incr clock_nets
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        dict unset changed_nets $name
        incr tile_nets
        break
      }
    }
  }
  puts "eco: $dropped clock trunk nets, $clock_nets other clock nets and $tile_nets nets with a tile pin kept out of the neighbours"
}
trace add variable changed_cells write eco_changed_mark
trace add variable neighbour_nets write eco_trunk_neighbours_drop

# A partial route can stop on a pin without an access point (DRT-1231) on
# a net that the repair did not touch, beside cells that it moved or added
# (P14's ECO stopped twice so on one flop's scan enable). The detailed route
# is then run again with the wires of that cell's nets and its neighbours'
# destroyed, over a wider halo at each retry, so that the router finds the
# pin's access anew; the rest of the routed top stays.
set eco_access_retries 3
set eco_access_halo    2.0

# Signal wires beside the wide clock trunk can be routed again under
# keep-outs that hold them to the LEF's wide-wire spacing
# (flow/xlu_top/trunk_keepout.tcl). They stay off: in run P17 the router
# read 86 spacing markers between the keep-outs and trunk wires at the
# trunk's jogs (a keep-out's end 72 nm along and 14 nm across from a trunk
# wire's end), ripped up clock_feed_1_out and its neighbours to clear them
# and laid them again on M2 to M5, so that the tiles' clock pins arrived
# 48 ps later at FF and hold into tiles 0 and 1 fell to -34.7 ps. The
# trunk's shapes are compared before and after the route in any case.
source flow/xlu_top/trunk_keepout.tcl
set eco_trunk_keepouts 0
set eco_trunk_spacing  0.072

# The router reads the trunk's paths at the layer's width, not the rule's,
# but reads a rectangle over each at its size, as sign-off's routing check
# has them (flow/xlu_top/trunk_spacing.tcl). Release run R1's 60 markers
# beside the trunk came from its ECO: P18's final stage, routed in one pass
# with the trunk, reads none there, and run P19, whose trunk went back
# without the rectangles, had 162. So the trunk is read back with them
# ahead of the ECO's detailed route, and after it any net in a marker with
# the trunk is routed once more.
source flow/xlu_top/trunk_spacing.tcl
set eco_trunk_reread 1
set eco_trunk_check_margin 0.5

# While the route runs, the trunk read back so is held as fixed special
# wiring of the same shapes (flow/xlu_top/trunk_spacing.tcl), since the
# router lays any regular net in a marker again: in runs P24 and P25 it
# laid the west end of clock_feed_0_out again on M3 to M5 and left it open.
set eco_trunk_hold 1

# The detailed route runs on a gcell grid that no tile pin straddles
# (flow/xlu_top/route_grid.tcl): with the global router's 570 nm grid, the
# second attempt at this ECO stopped in its first repair pass on
# g_tile[2].u_tile/net4_out[39] again, a pin on the left edge of column 2,
# which lies on a grid line. The changed nets' guides were made on the old
# grid, and laid on the new one they cost run P19 70,164 violations after
# the first pass against 24,029, 675,030 vias against R1's 611,840, and
# -98.7 ps after routing against -52.8 ps estimated. A first pass alone on
# the old grid (-droute_end_iter 0) did not help in run P20: the router
# keeps the end iteration for later calls in the session, and the second
# call's first pass on the new grid rose to 44,343 violations again. Guides
# made on the new grid itself are the next thing to try.
source flow/xlu_top/route_grid.tcl
set eco_route_grid 1

proc trunk_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      dict set shapes [$net getName] [net_wire_boxes $net {M1 M2 M3 M4 M5 M6 M7 M8 M9}]
    }
  }
  return $shapes
}

rename detailed_route eco_detailed_route_once
proc detailed_route {args} {
  global changed_nets clock_trunk_layers eco_trunk_spacing eco_trunk_keepouts
  global eco_trunk_reread eco_trunk_check_margin out_dir report_dir eco_to
  set keepouts {}
  if {$eco_trunk_keepouts} {
    lassign [trunk_keepouts_add clock_trunk $clock_trunk_layers $eco_trunk_spacing] keepouts nets
    foreach net $nets {
      dict set changed_nets [$net getName] $net
    }
    puts "eco: [destroy_wires 1] more wires destroyed beside the clock trunk"
  }
  if {$eco_trunk_reread} {
    set trunk [trunk_wires_reread clock_trunk $out_dir/${eco_to}_trunk]
  }
  global eco_route_grid
  if {$eco_route_grid} {
    set grid_saved [route_grid_shift]
  }
  set before [trunk_shapes]
  global eco_trunk_hold
  if {$eco_trunk_hold && !$eco_trunk_reread} {
    error "eco: the trunk is held only as read back"
  }
  if {$eco_trunk_hold} {
    puts "eco: trunk held as [trunk_nets_fix $trunk $out_dir/${eco_to}_trunk.def] fixed special shapes"
  }
  set failed [catch {eco_detailed_route_retried {*}$args} message options]
  if {$eco_trunk_hold} {
    trunk_nets_release $trunk $out_dir/${eco_to}_trunk.def
  }
  if {!$failed && $eco_trunk_reread} {
    set beside [trunk_marker_nets $trunk $clock_trunk_layers $eco_trunk_check_margin \
                  $report_dir/${eco_to}_trunk_check]
    puts "eco: [llength $beside] nets in markers with the clock trunk after the route: [lmap net $beside {$net getName}]"
    if {[llength $beside] > 0} {
      foreach net $beside {
        dict set changed_nets [$net getName] $net
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      if {$eco_trunk_hold} {
        trunk_nets_fix $trunk $out_dir/${eco_to}_trunk.def
      }
      set failed [catch {eco_detailed_route_retried {*}$args} message options]
      if {$eco_trunk_hold} {
        trunk_nets_release $trunk $out_dir/${eco_to}_trunk.def
      }
      if {!$failed} {
        set beside [trunk_marker_nets $trunk $clock_trunk_layers $eco_trunk_check_margin \
                      $report_dir/${eco_to}_trunk_check]
        puts "eco: [llength $beside] nets in markers with the clock trunk after a second route"
      }
    }
  }
  trunk_keepouts_remove $keepouts
  if {$eco_route_grid} {
    route_grid_restore $grid_saved
  }
  set after [trunk_shapes]
  set moved {}
  foreach name [dict keys $before] {
    if {[dict get $before $name] ne [dict get $after $name]} {
      lappend moved $name
    }
  }
  puts "eco: [llength $moved] of [dict size $before] clock trunk nets routed again: $moved"
  return -options $options $message
}

proc eco_detailed_route_retried {args} {
  global block eco_access_retries eco_access_halo
  for {set attempt 1} {1} {incr attempt} {
    set route_log ""
    if {![catch {tee -variable route_log [list eco_detailed_route_once {*}$args]} message]} {
      return
    }
    if {$attempt > $eco_access_retries
        || ![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $route_log -> inst_name pin_name]} {
      error $message
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco: no instance $inst_name named by DRT-1231"
    }
    # a tile's neighbours are those of the pin, not of the whole tile
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set iterm [$inst findITerm [string map {\\ {}} $pin_name]]
      if {$iterm ne "NULL"} {
        set box [$iterm getBBox]
      }
    }
    set halo [expr {$eco_access_halo * $attempt}]
    set added [add_neighbour_nets [list $box] $halo]
    set destroyed [destroy_wires 1]
    puts "eco: DRT-1231 at $inst_name, retry $attempt with $added more nets within $halo um ($destroyed wires destroyed)"
  }
}

# Own register groups whose launched paths miss give up a delay stage of
# the tree where their captured paths have room (flow/xlu_top/eco_skew.tcl).
# The edit is made as the repair's incremental global route opens, and
# each gate or leaf that lost a stage is then taken as changed, so that its
# nets are routed again with the repair's. It stays off: in run P17 it took
# seven stages off four gate copies on estimates of -16.8 to -34.4 ps for
# the paths that they capture, and after routing those paths (the queue
# head into the columns' settings copies) ended at -74.0 ps, against R1's
# -60.9 ps without it.
set eco_skew_enabled 0
source flow/xlu_top/eco_skew.tcl

# A port register clocked far ahead of the mean arrival gets delay stages
# on its own clock pin. In runs P19 and P21 the queue's decode valid flop,
# alone behind a leaf of its own at the strip's north end, was clocked
# 55.6 and 56.9 ps ahead of the mean at sign-off against 44.45 ps, its only
# miss in the port skew. Routed arrivals are read here, before the repair,
# so that the repair sees the new launch and capture times. A register
# more than eco_port_early ahead at SS or FF gets one stage for each
# eco_port_stage_ps of the excess over eco_port_early_target, up to
# eco_port_stages. On P21's final database this reads the decode valid
# flop 55.4 ps ahead (two stages, then 19.4 ps ahead; a BUFx2 stage adds
# 17.4 ps at SS there) and 23 of the queue's position tag flops 40.2 to
# 43.6 ps ahead, within sign-off's limit; the threshold sits 2.45 ps below
# that limit, so only the flops nearest it take a stage.
set eco_port_early        42.0
set eco_port_early_target 30.0
set eco_port_stage_ps     18.0
set eco_port_stages       3
set eco_port_stage_cell   BUFx2_ASAP7_75t_L
proc port_skew_stages {apply} {
  global block clock_name skew_port_cells skew_means
  global eco_port_early eco_port_early_target eco_port_stage_ps eco_port_stages eco_port_stage_cell
  set clock_name [get_name [get_clocks clk]]
  set corners {ss ff}
  port_skew_setup $corners
  set added 0
  set names {}
  foreach pin [own_clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $skew_port_cells $cell]} {
      continue
    }
    set early -1e9
    foreach corner $corners {
      set early [expr {max($early, [dict get $skew_means $corner] - [pin_arrival $pin $corner])}]
    }
    if {$early <= $eco_port_early} {
      continue
    }
    set stages [expr {min($eco_port_stages, int(ceil(($early - $eco_port_early_target) / $eco_port_stage_ps)))}]
    puts [format "eco port skew: %s %.1f ps ahead of the mean, %d stages" [get_full_name $pin] $early $stages]
    if {!$apply} {
      continue
    }
    set load [sta::sta_to_db_pin $pin]
    for {set stage 0} {$stage < $stages} {incr stage} {
      incr added
      set name clock_port_delay_$added
      set old [$load getNet]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_port_stage_cell] $name]
      set net [odb::dbNet_create $block ${name}_out]
      $net setSigType CLOCK
      $buffer setLocation {*}[[$load getInst] getLocation]
      $buffer setPlacementStatus PLACED
      $load disconnect
      [$buffer findITerm A] connect $old
      [$buffer findITerm Y] connect $net
      $load connect $net
      lappend names $name
    }
  }
  puts "eco port skew: $added delay stages added"
  return $names
}

# A tile output whose net reaches its first load at a slew over the limit
# gets a buffer just outside the tile, beside its pin. The repair left
# such a net as it was: on the final database of runs P25 and P26,
# net9_out[1768] runs 114 um from g_tile[13]'s pin to the repeater
# wire70142 and reaches it at 369.6 ps of slew against 320 ps, and P25's
# sign-off failed its electrical check there at the same figure after the
# ECO. The limit is the library's default maximum transition, less the
# repair's slew margin; on that database it takes three tile outputs.
set eco_tile_slew_limit 320.0
set eco_tile_buffer     BUFx12f_ASAP7_75t_L
proc tile_output_buffers {} {
  global block eco_tile_slew_limit eco_tile_buffer eco_slew_margin
  set limit [expr {$eco_tile_slew_limit * (1.0 - $eco_slew_margin / 100.0)}]
  set gap [ord::microns_to_dbu 0.5]
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set tile [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getIoType] ne "OUTPUT"} {
        continue
      }
      set loads {}
      set worst 0.0
      foreach load [$net getITerms] {
        if {$load eq $iterm || [[$load getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        lappend loads $load
        set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
      if {$worst <= $limit || [llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
        continue
      }
      incr added
      set name tile_output_buffer_$added
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_tile_buffer] $name]
      set buffered [odb::dbNet_create $block ${name}_net]
      # outside the tile edge that the pin lies on
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set width  [[$buffer getMaster] getWidth]
      set height [[$buffer getMaster] getHeight]
      set edges [list [expr {$x - [$tile xMin]}] [expr {[$tile xMax] - $x}] \
                      [expr {$y - [$tile yMin]}] [expr {[$tile yMax] - $y}]]
      set edge [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]]
      switch $edge {
        0 { set x [expr {[$tile xMin] - $gap - $width}] }
        1 { set x [expr {[$tile xMax] + $gap}] }
        2 { set y [expr {[$tile yMin] - $gap - $height}] }
        3 { set y [expr {[$tile yMax] + $gap}] }
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffered
      foreach load $loads {
        $load disconnect
        $load connect $buffered
      }
      puts [format "eco: tile output %s/%s at %.1f ps of slew given %s" [$inst getName] \
              [[$iterm getMTerm] getName] $worst $name]
    }
  }
  puts "eco: $added tile outputs given a buffer"
}

# An input port whose net runs far from its pin to a load gets a buffer at
# the pin. On run P25's final database the four beat tag pins at the
# north-west corner reach loads 69 to 79 um away (every other input port's
# lie within 37 um), and opnd_tag[0] to [2] reached their first repeaters
# (wire74823 to wire74825) 54 to 78 ps after the port, through the port
# driver's BUFx2 into 15 fF of wire, while the operand ports' input buffers
# sit within 6 to 24 ps of theirs; the beat tag's paths into the columns'
# outcome flops and the queue's decode registers are the top's worst
# (-101.0 ps there).
set eco_pin_buffer_reach 50.0
set eco_pin_buffer       BUFx12f_ASAP7_75t_SL
proc port_pin_buffers {} {
  global block eco_pin_buffer_reach eco_pin_buffer
  set reach [ord::microns_to_dbu $eco_pin_buffer_reach]
  set die [$block getDieArea]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
      continue
    }
    set pin_box [$bterm getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set loads {}
    set far 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      lappend loads $iterm
      set box [$iterm getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
      set far [expr {max($far, $distance)}]
    }
    if {$far <= $reach || [llength $loads] == 0} {
      continue
    }
    incr added
    set name port_pin_buffer_$added
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_pin_buffer] $name]
    set buffered [odb::dbNet_create $block ${name}_net]
    # inside the die edge that the pin lies on
    set width  [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {min(max($px - $width / 2, [$die xMin]), [$die xMax] - $width)}]
    set y [expr {min(max($py - $height / 2, [$die yMin]), [$die yMax] - $height)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered
    }
    puts [format "eco: input %s reaches a load %.1f um away, given %s" [$bterm getName] \
            [ord::dbu_to_microns $far] $name]
  }
  puts "eco: $added input ports given a buffer at the pin"
}

rename global_route eco_global_route
proc global_route {args} {
  global before eco_skew_done eco_skew_enabled eco_port_done
  eco_global_route {*}$args
  if {$eco_skew_enabled && [lsearch -exact $args -start_incremental] >= 0 && ![info exists eco_skew_done]} {
    set eco_skew_done 1
    foreach name [early_launch_groups 1] {
      dict unset before $name
    }
  }
  if {[lsearch -exact $args -start_incremental] >= 0 && ![info exists eco_port_done]} {
    set eco_port_done 1
    tile_output_buffers
    port_pin_buffers
    slew_driver_sizing
    port_skew_stages 1
    # the port budgets' reference follows the mean arrival
    read_constraints
  }
}

# Slew after the route: the hold trims' check and the pass after them
source flow/xlu_top/eco_slew.tcl

source flow/lib/eco.tcl
