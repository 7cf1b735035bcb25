# ============================================================================
# eco.tcl
# Timing repair on the routed database of a level
# ============================================================================

set ::clock_tree_built 1

# A level may take more than one round: each round reads the database and
# SPEF of the one before.
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "6_final"}]
set eco_to   [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "7_eco"}]
set eco_stage [expr {$eco_to eq "7_eco" ? "7" : $eco_to}]
set eco_prefix [expr {$eco_to eq "7_eco" ? "" : "[string map {7_eco_ eco} $eco_to]_"}]
load_stage_corners $eco_from
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Path helpers
# ----------------------------------------------------------------------------

proc worst_slack_at {pin kind} {
  set paths [find_timing_paths -path_delay $kind -through $pin -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Path ends are only valid until the next timing query, so the endpoints
# are taken first.
proc hold_endpoints {slack} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $slack -group_path_count 200 \
                  -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  return $pins
}

# Buffers from an input port to a register pin, nearest the pin first;
# empty where the pin is fed through anything else.
proc port_buffer_chain {pin} {
  set chain {}
  set load $pin
  while {[llength $chain] < 6} {
    set net [get_nets -quiet -of_objects $load]
    if {[llength $net] != 1} {
      return {}
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      if {[llength [get_ports -quiet -of_objects $net]] == 1} {
        return $chain
      }
      return {}
    }
    set cell [get_cells -of_objects $driver]
    if {[llength $driver] != 1 || ![string match BUF* [get_property $cell ref_name]]
        || [llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
      return {}
    }
    lappend chain $cell
    set load [get_pins -of_objects $cell -filter "direction == input"]
  }
  return {}
}

# The same cell at the next threshold voltage, slower for a step of -1
proc threshold_variant {master step} {
  set order {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem suffix]} {
    return ""
  }
  set index [expr {[lsearch $order $suffix] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return $stem[lindex $order $index]
}

proc swap_threshold {cell master} {
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
}

proc read_extraction {spef} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# The port budgets take their reference register on the extracted tree, as
# sign-off does, so the constraints are read after the extraction.
read_extraction $out_dir/$eco_from.spef
read_constraints
report_stage ${eco_stage}_0_before

# ----------------------------------------------------------------------------
# Cells before repair
# ----------------------------------------------------------------------------

# Every instance's master and place, to find what repair added, resized or
# moved. Fill comes out first and goes back in after legalization, ahead of
# routing.
remove_fillers

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Useful skew on the routed tree
# ----------------------------------------------------------------------------

# A register group whose inputs miss setup while its outputs have room takes
# one more delay stage ahead of its gate or leaf. In T16 the register file's
# entries missed by up to 23 ps from ctl_valid after routing, with 84 to
# 168 ps to spare on every path they launch. A group whose inputs have
# little hold slack stays, since the stage takes it away at FF: in T17 the
# level 3 bank, fed from net3_in with no minimum delay, was left at -14 ps
# of hold. The choice is made on the extracted parasitics, ahead of the
# global route that repair reads, and the stage is placed beside the gate.
if {[info exists eco_useful_skew] && $eco_useful_skew} {
  source flow/lib/clock_balance.tcl
  set clock_name [get_name [lindex [all_clocks] 0]]
  # stage names continue after those of an earlier round
  set delay_stages 10000
  foreach inst [$block getInsts] {
    if {[regexp {^clock_delay_([0-9]+)$} [$inst getName] -> index]} {
      set delay_stages [expr {max($delay_stages, $index + 1)}]
    }
  }
  # Registers on port paths stay within the port skew that sign-off
  # allows around the mean arrival (5% of the period on ASAP7): a group
  # with such a register is delayed only while each of them, one stage
  # later, stays inside the level's limit at both corners. T22's two rounds
  # put the register file's entry 3 two stages late, 46.1 ps after the
  # mean at SS against 44.45 ps.
  set port_cells [dict create]
  if {[info exists eco_skew_port_limit]} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
      if {[get_name $port] ni $eco_skew_static_ports} {
        lappend inputs $port
      }
    }
    foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
      dict set port_cells [get_full_name $cell] 1
    }
    foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
      dict set port_cells [get_full_name $cell] 1
    }
    set clock_pins [all_registers -clock_pins -clock $clock_name]
    set skew_means [dict create]
    foreach {corner stage} $eco_skew_stage {
      dict set skew_means $corner [mean_arrival $clock_pins $corner]
    }
    puts "eco: [dict size $port_cells] cells on port paths, mean arrivals $skew_means"
  }
  proc port_room {pins} {
    global port_cells eco_skew_stage eco_skew_port_limit skew_means
    foreach pin $pins {
      if {![dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
        continue
      }
      foreach {corner stage} $eco_skew_stage {
        if {[pin_arrival $pin $corner] + $stage > [dict get $skew_means $corner] + $eco_skew_port_limit} {
          return 0
        }
      }
    }
    return 1
  }
  set skewed {}
  set held 0
  dict for {entry pins} [clock_groups [all_registers -clock_pins -clock $clock_name]] {
    set cells [get_cells -of_objects $pins]
    set data  [get_pins -quiet -of_objects $cells -filter "name == D"]
    if {[llength $data] == 0} {
      continue
    }
    set path  [lindex [find_timing_paths -to $data -path_delay max] 0]
    set capture [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
    set path  [lindex [find_timing_paths -from $cells -path_delay max] 0]
    set launch  [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
    set path  [lindex [find_timing_paths -to $data -path_delay min] 0]
    set hold    [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
    if {$capture < $eco_skew_capture && $launch > $capture + $eco_skew_room && $hold > $eco_skew_hold} {
      if {[dict size $port_cells] > 0 && ![port_room $pins]} {
        incr held
        continue
      }
      lappend skewed [list $entry $capture $launch]
    }
  }
  puts "eco: $held register groups kept at the port skew limit"

  foreach item $skewed {
    lassign $item entry capture launch
    puts [format "eco: skew %s, capture %.1f ps, launch %.1f ps" [[$entry getInst] getName] $capture $launch]
    delay_ahead $entry 1
  }
  puts "eco: [llength $skewed] register groups delayed one stage"
  read_constraints
}

# Repair needs the global router's state: on the database read from disk
# a resize stopped the session in the router's callback (addDirtyNet, run
# T13). The tile takes guides for every net first, and each repair step's
# changed nets are routed again before the next, since rebuffering reads
# their routes (RSZ-0074 on a resized driver). The top, whose global route
# takes hours, keeps one incremental route open instead, and its repair
# adds no setup buffers.
if {!$eco_incremental} {
  global_route -congestion_iterations $route_iterations -allow_congestion \
    -congestion_report_file $report_dir/${eco_to}_guides.rpt
}

# Repair times a net that it changes from its global route where the level
# takes its parasitics from the global route throughout. On the extracted
# parasitics a changed net counts as bare pins, and T18's first ECO
# repaired to +1.9 ps while its 65-load select net came out 121 ps slow
# after routing.
set eco_estimate [expr {[info exists eco_parasitics] && $eco_parasitics eq "global_routing"}]
if {$eco_estimate} {
  estimate_parasitics -global_routing
  report_stage 7_0_estimated
}
global_route -start_incremental

proc refresh_routes {} {
  global eco_incremental report_dir eco_to
  if {!$eco_incremental} {
    global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/${eco_to}_guides.rpt
    global_route -start_incremental
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Repair times each net that it changes as bare pins (EST-0027). Sizing and
# threshold swaps leave the extracted nets as they are, so they go first
# and buffering takes what remains. A clone is placed without its wire in
# view, so cloning stays off, and buffers stay, since removal took the
# scan_in[0] port buffer of T13.
if {[info exists max_fanout]} {
  set_max_fanout $max_fanout [current_design]
}
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
refresh_routes
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal
refresh_routes
repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning -skip_buffer_removal \
  {*}$eco_setup_buffering
refresh_routes
repair_timing -hold -hold_margin $eco_hold_margin
refresh_routes

# Hold from an input port into a register's scan input meets the slow
# corner's setup on the same pin, and repair will not add a buffer that
# overshoots it. Such a chain is lengthened with the fastest buffer while
# its setup, with every buffer at that threshold, leaves room for one more,
# and its thresholds are balanced after routing.
proc fastest_setup {endpoint chain} {
  set masters {}
  foreach cell $chain {
    set master [get_property $cell ref_name]
    lappend masters $master
    if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem suffix]} {
      swap_threshold $cell ${stem}SL
    }
  }
  set slack [worst_slack_at $endpoint max]
  foreach cell $chain master $masters {
    swap_threshold $cell $master
  }
  return $slack
}

# insert_buffer stopped the session here (makeNewInstName), so the buffer
# is made in the database, beside the register.
proc buffer_before {endpoint master name} {
  global block
  set load [sta::sta_to_db_pin $endpoint]
  set old [$load getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $buffer setLocation {*}[[$load getInst] getLocation]
  $buffer setPlacementStatus PLACED
  $load disconnect
  [$buffer findITerm A] connect $old
  [$buffer findITerm Y] connect $net
  $load connect $net
}

set lengthened 0
foreach endpoint [hold_endpoints $eco_hold_margin] {
  set chain [port_buffer_chain $endpoint]
  while {[llength $chain] > 0 && [llength $chain] < $eco_port_chain
         && [worst_slack_at $endpoint min] < $eco_hold_margin
         && [fastest_setup $endpoint $chain] > $eco_port_room} {
    incr lengthened
    buffer_before $endpoint $eco_port_buffer ${eco_prefix}port_hold$lengthened
    set chain [port_buffer_chain $endpoint]
  }
}
puts "eco: $lengthened buffers on port hold chains"

# Every input port meets a buffer first: in T13 and T14 scan_in[0] reached
# a scan input directly, which the electrical check rejects.
set port_inputs 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  set loads {}
  set buffered 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffered 0
      }
    }
  }
  if {$buffered || [llength $loads] == 0} {
    continue
  }
  incr port_inputs
  set name ${eco_prefix}port_input$port_inputs
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_input_buffer] $name]
  set buffered_net [odb::dbNet_create $block ${name}_net]
  $buffer setLocation {*}[[[lindex $loads 0] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
  }
}
puts "eco: $port_inputs input ports given a buffer"

# Only new and resized cells move: the rest are locked while legalizing.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $fill_cells
global_connect

# ----------------------------------------------------------------------------
# Routing again
# ----------------------------------------------------------------------------

# Only the nets of changed cells are routed again, together with the nets
# of untouched cells beside them. A new cell next to an untouched one took
# that cell's pin access away (DRT-1231, run T13), and a full new route
# undid the repair's gains (T15 came out 11 ps worse than T14 on the same
# layout). Where the router still stops, the level is routed again from a
# new global route.

# A threshold swap in place keeps every pin shape, so its wires stay.
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} stem
  return $stem
}

set changed_nets [dict create]
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [$inst getLocation]
      || [footprint [lindex [dict get $before $name] 0]] ne [footprint [[$inst getMaster] getName]]} {
    set signal 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set changed_nets [$net getName] $net
        set signal 1
      }
    }
    # fill and decaps carry no signal
    if {$signal} {
      lappend changed_boxes [$inst getBBox]
    }
  }
}
set changed_cells [llength $changed_boxes]

proc add_neighbour_nets {boxes halo} {
  global block changed_nets
  set bin [ord::microns_to_dbu 5.0]
  set reach [ord::microns_to_dbu $halo]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend bins [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] $inst
  }
  set neighbours 0
  foreach box $boxes {
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $bins $bx,$by]} {
          continue
        }
        foreach inst [dict get $bins $bx,$by] {
          set other [$inst getBBox]
          if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} {
            continue
          }
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![dict exists $changed_nets [$net getName]]} {
              dict set changed_nets [$net getName] $net
              incr neighbours
            }
          }
        }
      }
    }
  }
  return $neighbours
}

if {$eco_reroute_all || $eco_neighbour_halo < 0} {
  set neighbour_nets 0
} else {
  set neighbour_nets [add_neighbour_nets $changed_boxes $eco_neighbour_halo]
}

proc destroy_wires {nets_only} {
  global block changed_nets
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {$nets_only && ![dict exists $changed_nets [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

proc route_everything {} {
  global report_dir route_iterations eco_to
  destroy_wires 0
  pin_access
  global_route -congestion_iterations $route_iterations -allow_congestion \
    -congestion_report_file $report_dir/${eco_to}_congestion.rpt
}

set routed_nets [destroy_wires [expr {!$eco_reroute_all}]]
puts "eco: $changed_cells cells changed, $neighbour_nets neighbour nets, $routed_nets nets to route again"

if {$eco_incremental} {
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $report_dir/${eco_to}_congestion.rpt
} else {
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/${eco_to}_guides.rpt
  if {$eco_reroute_all} {
    route_everything
  }
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

if {[info exists route_cut_keepout]} {
  source flow/lib/cut_keepout.tcl
  set keepouts [cut_keepouts_add {*}$route_cut_keepout]
}
# A partial route that stops or leaves markers gives way to a new global
# route and a full detailed route. In T21 a partial route that stopped on a
# pin without access (DRT-1231) left 423 markers when its cell's and its
# neighbours' nets were added, and 423 again with every wire routed anew
# along the same guides, while a new global route routed clean.
proc partial_route {} {
  global report_dir eco_to
  set drc_file $report_dir/${eco_to}_drc.rpt
  file delete -force $drc_file
  if {[catch {detailed_route -output_drc $drc_file -drc_report_iter_step 5 -verbose 1} message]} {
    puts "eco: partial route stopped ($message)"
    return 0
  }
  set markers [count_markers $drc_file]
  if {$markers > 0} {
    file copy -force $drc_file $report_dir/${eco_to}_partial_drc.rpt
    puts "eco: partial route left $markers markers"
    return 2
  }
  return 1
}

# The top keeps its markers for the sign-off's own count, since a new
# global route of the top takes hours.
set partial [partial_route]
if {$partial == 2 && $eco_incremental} {
  puts "eco: markers kept, see $report_dir/${eco_to}_partial_drc.rpt"
} elseif {$partial != 1} {
  if {$eco_reroute_all || $eco_incremental} {
    error "partial route failed"
  }
  puts "eco: routing the level again"
  route_everything
  detailed_route -output_drc $report_dir/${eco_to}_drc.rpt -drc_report_iter_step 5 -verbose 1
}
if {[info exists keepouts]} {
  cut_keepouts_remove $keepouts
}
check_placement -verbose
check_supply

# ----------------------------------------------------------------------------
# Final files
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so the database, DEF and netlist
# are written first.
save_stage $eco_to
write_def $out_dir/$eco_to.def
write_verilog $out_dir/$eco_to.v
report_drc_count $report_dir/${eco_to}_drc.rpt

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$eco_to.spef
read_extraction $out_dir/$eco_to.spef
report_stage ${eco_stage}_1_routed

# ----------------------------------------------------------------------------
# Threshold trims on the routed wires
# ----------------------------------------------------------------------------

# A copy of the routed database stands in case the session stops here.
file copy -force $out_dir/$eco_to.odb $out_dir/${eco_to}_routed.odb

# A threshold swap on a database read from disk stopped the session in the
# global router's callback (addDirtyNet). After an incremental pass with
# nothing to route it did not.
global_route -start_incremental
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/${eco_to}_trim.rpt

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Setup at a register's data pin, setup of the paths that it launches and
# hold into and out of it, in ps
proc register_slacks {cell endpoint} {
  set setup  [worst_slack_at $endpoint max]
  set launch [lindex [find_timing_paths -from $cell -path_delay max] 0]
  set launch [expr {$launch eq "" ? 1e9 : [get_property $launch slack]}]
  # path objects last only until the next query
  set hold 1e9
  foreach path [find_timing_paths -to $cell -path_delay min] {
    set hold [expr {min($hold, [get_property $path slack])}]
  }
  foreach path [find_timing_paths -from $cell -path_delay min] {
    set hold [expr {min($hold, [get_property $path slack])}]
  }
  return [list $setup $launch $hold]
}

# A cell keeps its footprint and pins at every threshold voltage, so these
# swaps leave each wire as routed and extracted. They are written into the
# saved database and DEF by name, since the extracted session has lost the
# router's patches.
proc trim_thresholds {} {
  global block out_dir eco_trim_passes eco_to

  # setup, by faster cells
  for {set pass 0} {$pass < $eco_trim_passes} {incr pass} {
    repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
      -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp
    read_extraction $out_dir/$eco_to.spef
  }

  # Setup, by faster registers: in a level's last round that sets
  # eco_trim_flop_margin, a register that still captures with less than
  # that slack takes the next faster threshold, one step at a time, while
  # its setup gains, the paths that it launches keep their setup (or 0),
  # and hold into and out of it stays at eco_trim_flop_hold or above (or
  # where it was). The repair leaves registers as they are (SDF* is in the
  # don't-use list), so a capture path whose gates are all at the fastest
  # threshold keeps its slack otherwise.
  if {[info exists ::eco_trim_flop_margin] && $eco_to eq "7_eco"} {
    set registers {}
    foreach path [find_timing_paths -path_delay max -slack_max $::eco_trim_flop_margin \
                    -group_path_count 200 -endpoint_path_count 1] {
      lappend registers [get_property $path endpoint]
    }
    set faster_flops 0
    foreach endpoint $registers {
      if {[catch {get_cells -of_objects $endpoint} cell] || [llength $cell] != 1
          || ![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
        continue
      }
      while {1} {
        set current [get_property $cell ref_name]
        set faster [threshold_variant $current 1]
        if {$faster eq ""} {
          break
        }
        set before [register_slacks $cell $endpoint]
        swap_threshold $cell $faster
        set after [register_slacks $cell $endpoint]
        lassign $before setup launch hold
        lassign $after setup_new launch_new hold_new
        if {$setup_new <= $setup || $launch_new < min($launch, 0.0)
            || $hold_new < min($hold, $::eco_trim_flop_hold)} {
          swap_threshold $cell $current
          break
        }
        incr faster_flops
        puts [format "eco: register %s to %s, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
                [get_full_name $cell] $faster $setup $setup_new $hold $hold_new]
      }
    }
    puts "eco: $faster_flops register threshold steps for setup"
  }

  # Hold, by slower cells on the worst fast path where setup allows. Every
  # gate of the path is a candidate, nearest the register first, since a
  # port's path into a register is often one buffer and two gates
  # (net3_in[91] of T14, -5.3 ps at FF).
  set slowed 0
  foreach endpoint [hold_endpoints 0] {
    set path [lindex [find_timing_paths -path_delay min -to $endpoint -endpoint_path_count 1] 0]
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"
          || [catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} {
        continue
      }
      if {[regexp {^(DFF|SDF|ICG|DHL|DLL|DFFL)} [get_property $cell ref_name]]} {
        continue
      }
      set cells [linsert $cells 0 [list $cell $pin]]
    }
    foreach item $cells {
      lassign $item cell output
      while {[worst_slack_at $endpoint min] < 0} {
        set current [get_property $cell ref_name]
        set slower [threshold_variant $current -1]
        if {$slower eq ""} {
          break
        }
        swap_threshold $cell $slower
        if {[worst_slack_at $output max] < 0
            || ([llength [info procs eco_swap_allowed]] && ![eco_swap_allowed $cell])} {
          swap_threshold $cell $current
          break
        }
        incr slowed
      }
    }
  }
  puts "eco: $slowed cells slowed for hold"

  # Port chains into scan inputs take the thresholds that leave the most
  # slack on the worse of setup and hold.
  foreach endpoint [hold_endpoints $::eco_hold_margin] {
    set chain [port_buffer_chain $endpoint]
    if {[llength $chain] == 0 || [llength $chain] > 4} {
      continue
    }
    set choices {}
    foreach cell $chain {
      set current [get_property $cell ref_name]
      if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $current -> stem suffix]} {
        set choices {}
        break
      }
      lappend choices [list ${stem}R ${stem}L ${stem}SL]
    }
    if {[llength $choices] == 0} {
      continue
    }
    set best_score -1e9
    set best {}
    set count [expr {int(pow(3, [llength $chain]))}]
    for {set code 0} {$code < $count} {incr code} {
      set pick {}
      set rest $code
      foreach cell $chain options $choices {
        set master [lindex $options [expr {$rest % 3}]]
        set rest [expr {$rest / 3}]
        swap_threshold $cell $master
        lappend pick $master
      }
      set score [expr {min([worst_slack_at $endpoint min], [worst_slack_at $endpoint max])}]
      if {$score > $best_score} {
        set best_score $score
        set best $pick
      }
    }
    foreach cell $chain master $best {
      swap_threshold $cell $master
    }
    puts [format "eco: port chain to %s at %.1f ps" [get_full_name $endpoint] $best_score]
  }
}

if {[catch {trim_thresholds} message]} {
  puts "eco: threshold trims stopped: $message"
}

# A level that defines these procedures judges each slowing swap by its
# own electrical limits (eco_swap_allowed) and closes what remains over
# them with further swaps that keep each footprint (eco_after_trims).
if {[llength [info procs eco_after_trims]]} {
  eco_after_trims
}

set swaps [dict create]
set foreign 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr foreign
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set swaps $name [[$inst getMaster] getName]
  }
}
puts "eco: [dict size $swaps] threshold swaps, $foreign cells added"

if {$foreign == 0 && [dict size $swaps] > 0} {
  set saved [odb::dbDatabase_create]
  odb::read_db $saved $out_dir/$eco_to.odb
  set saved_block [[$saved getChip] getBlock]
  dict for {name master} $swaps {
    [$saved_block findInst $name] swapMaster [$saved findMaster $master]
  }
  odb::write_db $saved $out_dir/$eco_to.odb

  set channel [open $out_dir/$eco_to.def]
  set lines [split [read $channel] "\n"]
  close $channel
  set components 0
  set edited {}
  foreach line $lines {
    if {[string match "COMPONENTS *" $line]} {
      set components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      set components 0
    } elseif {$components && [regexp {^(\s*- )(\S+) (\S+)( .*)$} $line -> lead name master tail]
              && [dict exists $swaps $name]} {
      set line "$lead$name [dict get $swaps $name]$tail"
    }
    lappend edited $line
  }
  set channel [open $out_dir/$eco_to.def w]
  puts -nonewline $channel [join $edited "\n"]
  close $channel
  write_verilog $out_dir/$eco_to.v
  write_spef $out_dir/$eco_to.spef
} elseif {$foreign > 0} {
  puts "eco: threshold trims left out, since they added cells"
}

report_clock_tree_figures $report_dir/$eco_to.clock.rpt
report_stage $eco_to
