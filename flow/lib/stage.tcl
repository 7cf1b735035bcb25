# ============================================================================
# stage.tcl
# OpenROAD session set-up, stage databases and reports
# ============================================================================

source flow/lib/platform.tcl
source flow/$::env(DESIGN)/setup.tcl

set out_dir     [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/$design_name"}]
set report_dir  $out_dir/reports
set stage_start [clock milliseconds]
file mkdir $report_dir
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Session set-up
# ----------------------------------------------------------------------------

proc read_platform_lefs {} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
}

proc read_corner {corner} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
}

proc load_stage {name {corner ss}} {
  global out_dir
  read_corner $corner
  read_db $out_dir/$name.odb
}

# Setup is repaired at the slow corner and hold at the fast one, so the
# stages from the clock tree on load both.
proc load_stage_corners {name {corners {ss ff}}} {
  global out_dir platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }

    # hardened blocks, one view a corner, named with %c for the corner
    if {[info exists ::env(MACRO_VIEWS)]} {
      foreach view $::env(MACRO_VIEWS) {
        read_liberty -corner $corner [string map [list %c $corner] $view]
      }
    }
  }
  read_db $out_dir/$name.odb
}

proc read_constraints {} {
  global rc_settings design_name
  set sdc_file $::env(SDC_FILE)
  if {![file exists $sdc_file]} {
    error "constraints $sdc_file of $design_name not found"
  }

  # A constraint that matches nothing, or an endpoint that none reaches,
  # stops the stage.
  set ::flow_test_free 1
  utl::teeStringBegin
  read_sdc $sdc_file
  set sdc_messages [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-[0-9]+\].*not found} $sdc_messages unmatched]} {
    error "constraints $sdc_file: $unmatched"
  }
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
          -loops -generated_clocks]} {
    error "constraints $sdc_file leave the design not fully constrained"
  }

  source $rc_settings
  source flow/$design_name/clock.tcl
}

# Every supply pin of every instance is on a net.
proc check_supply {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
}

proc save_stage {name} {
  global out_dir
  write_db $out_dir/$name.odb
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Cells and area leave out fill, decaps and taps, and utilization counts
# the taps, as sign-off does.
proc design_figures {} {
  set block [ord::get_db_block]
  set cells 0
  set slvt_cells 0
  set cell_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
      continue
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL [$master getName]]} {
        incr slvt_cells
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set utilization 0.0
  if {$core_area > 0} {
    set utilization [expr {100.0 * ($cell_area + $tap_area) / $core_area}]
  }
  return [dict create cells $cells cell_area $cell_area tap_area $tap_area \
    core_area $core_area utilization $utilization \
    slvt_share [expr {$cells > 0 ? 100.0 * $slvt_cells / $cells : 0.0}]]
}

# Register bank or port of a path end: the instance or port name without
# its bit index and flop suffix.
proc path_end_group {pin} {
  set name [get_full_name $pin]
  regsub {/[^/]+$} $name {} name
  regsub {\$_DFF.*$} $name {} name
  regsub {\[[0-9]+\]$} $name {} name
  regsub {\[[0-9]+\]$} $name {} name
  return $name
}

# Setup paths within 50 ps of failing, summed by start and end group,
# worst first.
proc report_stage_pairs {file} {
  set pairs [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 \
                  -endpoint_path_count 1 -slack_max 50] {
    set key [list [path_end_group [get_property $path startpoint]] \
                  [path_end_group [get_property $path endpoint]]]
    set slack [get_property $path slack]
    if {![dict exists $pairs $key]} {
      dict set pairs $key [list $slack 0]
    }
    lassign [dict get $pairs $key] worst count
    dict set pairs $key [list [expr {min($worst, $slack)}] [incr count]]
  }
  set rows {}
  dict for {key value} $pairs {
    lappend rows [concat $value $key]
  }
  set channel [open $file w]
  puts $channel [format "%9s %6s  %-40s %s" slack ends from to]
  foreach row [lsort -real -index 0 $rows] {
    lassign $row worst count from to
    puts $channel [format "%9.1f %6d  %-40s %s" $worst $count $from $to]
  }
  close $channel
}

proc report_stage {name {timing 1}} {
  global report_dir out_dir stage_start
  set figures [design_figures]
  set wns "-"
  set tns "-"
  set hold "-"
  if {$timing} {
    set wns [format %+.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    set tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    set hold [format %+.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
      -fields {fanout cap slew} -digits 1 > $report_dir/$name.paths.rpt
    report_stage_pairs $report_dir/$name.stages.rpt
  }

  set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
  set channel [open /proc/self/status]
  regexp {VmHWM:\s+(\d+)} [read $channel] -> peak_kb
  close $channel

  set line [format "%-14s %8s %10s %8s %7d %9.1f %6.1f %6.1f %7.0f %7.0f" $name $wns $tns $hold \
    [dict get $figures cells] [dict get $figures cell_area] \
    [dict get $figures utilization] [dict get $figures slvt_share] \
    $seconds [expr {$peak_kb / 1024.0}]]
  set record $out_dir/runs.txt
  if {![file exists $record]} {
    set channel [open $record w]
    puts $channel [format "%-14s %8s %10s %8s %7s %9s %6s %6s %7s %7s" stage wns_ps tns_ps \
      hold_ps cells area_um2 util_% slvt_% time_s mem_mb]
    close $channel
  }
  set channel [open $record a]
  puts $channel $line
  close $channel
  puts $line
}

# Latency and skew of every clock at its register pins, a corner at a time.
proc report_clock_tree_figures {file {scenes {ss ff}}} {
  set channel [open $file w]
  close $channel
  foreach scene $scenes {
    set channel [open $file a]
    puts $channel "corner $scene"
    close $channel
    report_clock_latency -scenes $scene >> $file
    report_clock_skew -setup -scenes $scene >> $file
    report_clock_skew -hold -scenes $scene >> $file
  }
}

# Congested global-routing cells and detailed-routing violations, counted
# from the tools' marker reports.
proc count_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

proc report_overflow {file} {
  global out_dir
  set line [format "overflow: %d congested gcells in %s" [count_markers $file] $file]
  puts $line
  set channel [open $out_dir/runs.txt a]
  puts $channel $line
  close $channel
}

proc report_drc_count {file} {
  global out_dir
  if {![file exists $file]} {
    error "routing violation report $file not written"
  }
  set line [format "drc: %d routing violations in %s" [count_markers $file] $file]
  puts $line
  set channel [open $out_dir/runs.txt a]
  puts $channel $line
  close $channel
}
