# ============================================================================
# flat_timing.tcl
# Flat timing of the unit, one mode and corner
# ============================================================================

# Inputs come in FLAT_* variables, which scripts/flat_timing.py sets. The
# exit status is 1 when the check can't run and 2 when a limit fails.

set session_start [clock milliseconds]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

set mode         [setting FLAT_MODE]
set corner       [setting FLAT_CORNER]
set sdc_file     [setting FLAT_SDC]
set tile_netlist [setting FLAT_TILE_NETLIST]
set tile_spef    [setting FLAT_TILE_SPEF]
set top_netlist  [setting FLAT_TOP_NETLIST]
set top_spef     [setting FLAT_TOP_SPEF]
set out_dir      [setting FLAT_OUT]
set path_count   [setting FLAT_PATHS 5]
set ideal_clocks [setting FLAT_IDEAL_CLOCKS 0]
set clocks_only  [setting FLAT_CLOCKS_ONLY 0]

set setup_limit     [setting FLAT_SETUP_SLACK_PS 0]
set hold_limit      [setting FLAT_HOLD_SLACK_PS 0]
set insertion_limit [setting FLAT_INSERTION_PS 590]
set skew_limit      [setting FLAT_SKEW_PS 100]

set tile_module  xlu_tile
set top_module   xlu_top
set tile_count   16
set core_clock   clk
set apb_clock    pclk

# Placement-only masters that carry no Liberty view and no signal pin
set physical_only {TAPCELL_* FILLER* DECAP*}

file mkdir $out_dir
set summary [dict create mode $mode corner $corner]

foreach file [list $sdc_file $tile_netlist $tile_spef $top_netlist $top_spef] {
  if {![file isfile $file]} {
    error "input $file not found"
  }
}

# Messages of a command, so that a warning can stop the check.
proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set messages [sta::redirect_string_end]
  if {$code} {
    error "$result\n$messages"
  }
  return $messages
}

proc problems {messages} {
  return [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Tile index of a pin, or top
proc region {pin} {
  if {[regexp {^g_tile\[(\d+)\]\.u_tile/} [get_full_name $pin] -> index]} {
    return $index
  }
  return top
}

# ----------------------------------------------------------------------------
# Cell libraries
# ----------------------------------------------------------------------------

# corner_libs names the unpacked copies; each is read from the platform
# in place, gzipped or not.
source flow/lib/platform.tcl
suppress_msg 1212

set lib_count 0
foreach unpacked [corner_libs $corner] {
  set lib $platform_libs/[file tail $unpacked]
  if {![file isfile $lib]} {
    set lib $lib.gz
  }
  if {![file isfile $lib]} {
    error "Liberty [file tail $unpacked] not found in $platform_libs"
  }
  read_liberty $lib
  incr lib_count
}
dict set summary liberty_files $lib_count

# ----------------------------------------------------------------------------
# Netlists and link
# ----------------------------------------------------------------------------

read_verilog $tile_netlist
read_verilog $top_netlist
set link_messages [captured {link_design $top_module}]

# the per-pin tie cells beside the tiles share their names' prefix
set tiles {}
foreach cell [get_cells -quiet g_tile*] {
  if {[get_property $cell ref_name] eq $tile_module} {
    lappend tiles $cell
  }
}
if {[llength $tiles] != $tile_count} {
  error "$top_module has [llength $tiles] tile instances, $tile_count expected"
}
foreach tile $tiles {
  if {![get_property $tile is_hierarchical] || [get_property $tile ref_name] ne $tile_module} {
    error "[get_full_name $tile] is not linked as module $tile_module"
  }
}

# Every leaf is a Liberty cell, except placement-only masters with no pin.
# The tiles share one module, so the first copy stands for all.
set physical_cells 0
set tile_cells [get_cells [get_full_name [lindex $tiles 0]]/*]
foreach cell [concat [get_cells *] $tile_cells] {
  if {[get_property $cell is_hierarchical]} continue
  set master [get_property $cell ref_name]
  if {[sta::find_liberty_cell $master] ne "NULL"} continue
  set known 0
  foreach pattern $physical_only {
    if {[string match $pattern $master]} {
      set known 1
    }
  }
  if {!$known || [llength [get_pins -quiet -of_objects $cell]] > 0} {
    error "[get_full_name $cell] ($master) has no Liberty cell"
  }
  incr physical_cells [expr {[region $cell] eq "top" ? 1 : $tile_count}]
}
set black_box_warnings [llength [regexp -all -inline -line {^Warning 198:.*$} $link_messages]]
set other_warnings [expr {[llength [problems $link_messages]] - $black_box_warnings}]
if {$other_warnings > 0} {
  error "link_design warned:\n[join [problems $link_messages] \n]"
}
dict set summary tiles [llength $tiles]
dict set summary physical_only_cells $physical_cells

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The top's SPEF goes first because it replaces the whole parasitic network
# of each net it names, where a tile's SPEF adds to the network of the top
# net above each port.
set spef_messages [captured {read_spef $top_spef}]
foreach tile $tiles {
  append spef_messages [captured {read_spef -path [get_full_name $tile] $tile_spef}]
}
if {[llength [problems $spef_messages]] > 0} {
  set channel [open $out_dir/spef_warnings.txt w]
  puts $channel [join [problems $spef_messages] \n]
  close $channel
  error "[llength [problems $spef_messages]] SPEF messages, first: [lindex [problems $spef_messages] 0]"
}

set annotation_report $out_dir/annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_report
set channel [open $annotation_report]
set annotation [read $channel]
close $channel
if {![regexp -line {^Found (\d+) unannotated drivers\.$} $annotation -> unannotated]
    || ![regexp -line {^Found (\d+) partially unannotated drivers\.$} $annotation -> partial]} {
  error "$annotation_report: annotation counts not found"
}

# An unannotated driver passes only where its net reaches no load. A run
# for the clock report alone may read the clock nets' parasitics only, and
# then its other drivers are held to the clock network once the clocks are
# defined.
set unloaded 0
set bare_drivers {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S.*)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "$annotation_report: driver $name not found"
  }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr loads
    }
  }
  $connected finish
  if {$loads > 0} {
    if {!$clocks_only} {
      error "driver $name reaches $loads loads without parasitics"
    }
    lappend bare_drivers $pin
    continue
  }
  incr unloaded
}
if {$unloaded + [llength $bare_drivers] != $unannotated} {
  error "$annotation_report: $unannotated unannotated drivers, $unloaded listed"
}
if {$partial > 0} {
  error "$partial drivers are partially annotated"
}

# Drivers as the annotation report counts them: leaf outputs and input ports
set tile_drivers [llength [get_pins -of_objects $tile_cells -filter "direction==output"]]
set top_drivers [llength [get_pins -of_objects [get_cells *] -filter "direction==output"]]
foreach port [get_ports *] {
  if {[get_property $port direction] eq "input"} {
    incr top_drivers
  }
}
set top_drivers [expr {$top_drivers - $tile_count * [llength [get_pins -of_objects [lindex $tiles 0] \
                                                              -filter "direction==output"]]}]
set drivers [expr {$top_drivers + $tile_count * $tile_drivers}]
set annotated [expr {$drivers - $unannotated - $partial}]
dict set summary drivers $drivers
dict set summary annotated_drivers $annotated
dict set summary annotated_pct [format %.3f [expr {100.0 * $annotated / $drivers}]]
dict set summary unloaded_drivers $unloaded

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDCs propagate their clocks only once the tree is built.
set ::clock_tree_built [expr {!$ideal_clocks}]
set sdc_messages [captured {read_sdc $sdc_file}]
if {[regexp -line {^(Warning|Error).*$} $sdc_messages]} {
  set channel [open $out_dir/sdc_messages.txt w]
  puts -nonewline $channel $sdc_messages
  close $channel
  error "$sdc_file: [string trim $sdc_messages]"
}
foreach clock [list $core_clock $apb_clock] {
  if {[get_clocks -quiet $clock] eq ""} {
    error "$sdc_file defines no clock $clock"
  }
}
dict set summary clocks [expr {$ideal_clocks ? "ideal" : "propagated"}]

# OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, which would leave every gated register of the shift mode
# unclocked. The test enable is released here, so that each gate passes
# the clock as it does in silicon with test_mode high.
dict set summary test_enable as_sdc
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
  dict set summary test_enable released
}

check_setup -verbose > $out_dir/check_setup.rpt

foreach pin $bare_drivers {
  if {[sta::is_clock $pin]} {
    error "clock driver [get_full_name $pin] has no parasitics"
  }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Slack means nothing where the data nets may lack their parasitics, so a
# run for the clock report alone neither gives nor judges it.
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1.0} {
    error "no constrained $check path"
  }
  dict set summary ${check}_wns_ps [expr {$clocks_only ? "-" : [ps $worst]}]
  dict set summary ${check}_tns_ps [expr {$clocks_only ? "-" : [ps [sta::total_negative_slack_cmd $side]]}]
}

# ----------------------------------------------------------------------------
# Clock insertion and skew
# ----------------------------------------------------------------------------

# Latency of a register's rising clock pin: the late (or early) arrival
# less the clock edge that launched it. Every register here is a
# rising-edge flop.
proc pin_latency {pin {side max}} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL"} {
    return {}
  }
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
    return {}
  }
  set edge [expr {$mark eq "^" ? "rise" : "fall"}]
  return [list $clock [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
}

set latencies [dict create]
set early_latencies [dict create]
set unclocked 0
set channel [open $out_dir/unclocked.rpt w]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set latency [pin_latency $pin]
  if {$latency eq ""} {
    puts $channel [get_full_name $pin]
    incr unclocked
    continue
  }
  lassign $latency clock seconds
  set group [region $pin]
  if {$group ne "top"} {
    set group tile$group
  }
  dict lappend latencies $clock,$group $seconds
  dict lappend latencies $clock,all $seconds
  set early [lindex [pin_latency $pin min] 1]
  dict lappend early_latencies $clock,$group $early
  dict lappend early_latencies $clock,all $early
}
close $channel
dict set summary unclocked_registers $unclocked

set clock_report $out_dir/clock_tree.rpt
set channel [open $clock_report w]
puts $channel "Latency of the rising clock at every register clock pin, late arrival (ps)"
puts $channel ""
puts $channel [format "%-6s %-8s %9s %9s %9s %9s %9s" clock group registers min max mean spread]
foreach clock [list $core_clock $apb_clock] {
  if {![dict exists $latencies $clock,all]} {
    close $channel
    error "no register clock pin has a latency of $clock"
  }
  set groups [list all top]
  for {set index 0} {$index < $tile_count} {incr index} {
    lappend groups tile$index
  }
  foreach group $groups {
    if {![dict exists $latencies $clock,$group]} {
      if {$clock eq $core_clock} {
        close $channel
        error "$core_clock reaches no register of $group"
      }
      continue
    }
    set values [dict get $latencies $clock,$group]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $channel [format "%-6s %-8s %9d %9s %9s %9s %9s" $clock $group [llength $values] \
      [ps $low] [ps $high] [ps $mean] [ps [expr {$high - $low}]]]
    if {$group eq "all"} {
      dict set summary ${clock}_registers [llength $values]
      dict set summary ${clock}_insertion_min_ps [ps $low]
      dict set summary ${clock}_insertion_max_ps [ps $high]
      dict set summary ${clock}_insertion_mean_ps [ps $mean]
      dict set summary ${clock}_skew_ps [ps [expr {$high - $low}]]
    }
  }
}
close $channel

# the tool's own view, for comparison
report_clock_latency > $out_dir/clock_latency.rpt
report_clock_skew -setup > $out_dir/clock_skew.rpt
report_clock_skew -hold >> $out_dir/clock_skew.rpt

# ----------------------------------------------------------------------------
# Clock pins and arrival windows
# ----------------------------------------------------------------------------

# Early and late latency of every group, and the mean of each register's
# midpoint between them, which is the arrival that the SDC's port budgets
# take their reference register from.
set channel [open $out_dir/clock_groups.txt w]
puts $channel [format "%-6s %-8s %9s %9s %9s %9s %9s %9s %9s %9s" clock group registers \
  late_min late_mean late_max early_min early_mean early_max middle_mean]
dict for {key late} $latencies {
  lassign [split $key ,] clock group
  set early [dict get $early_latencies $key]
  set middle [lmap low $early high $late {expr {($low + $high) / 2}}]
  set count [llength $late]
  puts $channel [format "%-6s %-8s %9d %9s %9s %9s %9s %9s %9s %9s" $clock $group $count \
    [ps [tcl::mathfunc::min {*}$late]] [ps [expr {[tcl::mathop::+ {*}$late] / $count}]] \
    [ps [tcl::mathfunc::max {*}$late]] [ps [tcl::mathfunc::min {*}$early]] \
    [ps [expr {[tcl::mathop::+ {*}$early] / $count}]] [ps [tcl::mathfunc::max {*}$early]] \
    [ps [expr {[tcl::mathop::+ {*}$middle] / $count}]]]
}
close $channel

# The constraints as the timer holds them, for each port's driving cell
# and each clock's reference register
write_sdc -no_timestamp -digits 3 $out_dir/constraints.sdc

# Load and slew at each clock pin, with the SDC's driving cell
set channel [open $out_dir/clock_ports.txt w]
puts $channel [format "%-6s %9s %9s %9s %9s %9s %9s %9s" clock pin_cap wire_cap total_cap \
  rise_min rise_max fall_min fall_max]
foreach clock [list $core_clock $apb_clock] {
  set port [get_ports $clock]
  if {[llength [get_nets -quiet $clock]] != 1} {
    close $channel
    error "no net $clock at the clock pin"
  }
  set net_report [captured {report_net -digits 3 $clock}]
  set caps {}
  foreach kind {Pin Wire Total} {
    # a range low-high, or one figure where both are equal
    if {![regexp -line "^ *$kind capacitance: (\\S+)\$" $net_report -> range]
        || ![regexp {^([0-9.eE+]+)(?:-([0-9.eE+]+))?$} $range -> low high]} {
      close $channel
      error "report_net of $clock gives no $kind capacitance:\n$net_report"
    }
    lappend caps [expr {$high eq "" ? $low : $high}]
  }
  set slews {}
  foreach property {slew_min_rise slew_max_rise slew_min_fall slew_max_fall} {
    lappend slews [format %.1f [get_property $port $property]]
  }
  puts $channel [format "%-6s %9s %9s %9s %9s %9s %9s %9s" $clock {*}$caps {*}$slews]
}
close $channel

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# a few of each path group, except in a run for the clock report alone
if {!$clocks_only} {
  report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $out_dir/setup_paths.rpt
  report_checks -path_delay min -group_path_count $path_count -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $out_dir/hold_paths.rpt
}

# ----------------------------------------------------------------------------
# Paths across the tile boundary
# ----------------------------------------------------------------------------

# A path's class follows the regions of its start, its end and every pin
# between, so that a tile path that leaves through the top is counted as
# crossing.
proc path_class {path_end} {
  set start [get_property $path_end startpoint]
  set regions {}
  set reached 0
  foreach pin [[$path_end path] pins] {
    lappend regions [region $pin]
    if {$pin eq $start} {
      set reached 1
      break
    }
  }
  if {!$reached} {
    error "path to [get_full_name [$path_end pin]] does not reach its startpoint"
  }
  set end_region [lindex $regions 0]
  set start_region [lindex $regions end]
  # A chain hop that leaves a tile on one scan port and enters it again on
  # the next meets only top wire, so all its pins belong to the tile.
  set crossing [expr {[llength [lsort -unique $regions]] > 1}]
  if {!$crossing} {
    return "tile through top"
  }
  if {$start_region eq "top" && $end_region eq "top"} {
    return "top through tile"
  }
  if {$start_region eq "top"} {
    return "top to tile"
  }
  if {$end_region eq "top"} {
    return "tile to top"
  }
  if {$start_region eq $end_region} {
    return "tile through top"
  }
  return "tile to tile"
}

# The worst paths through any tile port, one an endpoint. The run for the
# clock report alone leaves them out, since they take most of a session.
if {$clocks_only} {
  foreach check {setup hold} {
    dict set summary ${check}_crossing_ends -
    dict set summary ${check}_crossing_wns_ps -
  }
} else {
  set boundary_pins [get_pins g_tile*/*]
  set boundary_count 5000
  set classes {"tile to tile" "top to tile" "tile to top" "tile through top" "top through tile"}
  set boundary_report $out_dir/boundary.rpt
  set channel [open $boundary_report w]
  puts $channel "Worst paths through the [llength $boundary_pins] tile ports, up to $boundary_count\
    endpoints a path group"
  close $channel

  foreach {check side} {setup max hold min} {
    set found [dict create]
    foreach path_end [find_timing_paths -path_delay $side -through $boundary_pins \
                        -group_path_count $boundary_count -endpoint_path_count 1 -sort_by_slack] {
      dict lappend found [path_class $path_end] $path_end
    }

    set channel [open $boundary_report a]
    puts $channel ""
    puts $channel [format "%-6s %-18s %9s %10s" $check class endpoints worst_ps]
    foreach class $classes {
      if {![dict exists $found $class]} {
        puts $channel [format "%-6s %-18s %9d %10s" $check $class 0 -]
        continue
      }
      set ends [dict get $found $class]
      set worst [lindex [lsort -real [lmap path_end $ends {$path_end slack}]] 0]
      puts $channel [format "%-6s %-18s %9d %10s" $check $class [llength $ends] [ps $worst]]
    }
    close $channel

    # full reports of the worst crossing paths
    set report_options [list -format full_clock_expanded -fields {slew cap fanout} -digits 1]
    sta::parse_report_path_options report_checks report_options full 0
    sta::redirect_file_begin $out_dir/boundary_$check.rpt
    foreach class $classes {
      if {![dict exists $found $class]} continue
      set ends [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} \
                  [dict get $found $class]]
      sta::report_line "# $class"
      sta::report_path_ends [lrange $ends 0 [expr {$path_count - 1}]]
    }
    sta::redirect_file_end
    set slacks {}
    foreach class $classes {
      if {[dict exists $found $class]} {
        lappend slacks {*}[lmap path_end [dict get $found $class] {$path_end slack}]
      }
    }
    if {![llength $slacks]} {
      error "no $check path crosses a tile port"
    }
    dict set summary ${check}_crossing_ends [llength $slacks]
    dict set summary ${check}_crossing_wns_ps [ps [tcl::mathfunc::min {*}$slacks]]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failed {}
if {!$clocks_only && [dict get $summary setup_wns_ps] < $setup_limit} {
  lappend failed setup
}
if {!$clocks_only && [dict get $summary hold_wns_ps] < $hold_limit} {
  lappend failed hold
}
if {$ideal_clocks} {
  lappend failed ideal_clocks
}
if {[dict get $summary ${core_clock}_insertion_max_ps] > $insertion_limit} {
  lappend failed insertion
}
if {[dict get $summary ${core_clock}_skew_ps] > $skew_limit} {
  lappend failed skew
}
if {$unclocked > 0} {
  lappend failed unclocked
}

set channel [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $channel] -> peak_kb
close $channel
dict set summary limits "setup>=$setup_limit hold>=$hold_limit insertion<=$insertion_limit skew<=$skew_limit"
dict set summary session_s [format %.0f [expr {([clock milliseconds] - $session_start) / 1000.0}]]
dict set summary peak_mb [format %.0f [expr {$peak_kb / 1024.0}]]
dict set summary failed [expr {[llength $failed] ? [join $failed ,] : "-"}]
dict set summary verdict [expr {[llength $failed] ? "FAIL" : "PASS"}]

set channel [open $out_dir/summary.txt w]
dict for {key value} $summary {
  puts $channel [format "%-24s %s" $key $value]
}
close $channel
puts "flat timing $mode $corner: [dict get $summary verdict] [dict get $summary failed]"

if {[llength $failed]} {
  exit 2
}
exit 0
