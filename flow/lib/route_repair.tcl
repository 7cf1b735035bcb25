# ============================================================================
# route_repair.tcl
# Further detailed-routing passes on the nets that the router left in
# violation
# ============================================================================

# The detailed route stops after a fixed number of passes. This stage takes
# the nets named in its violation report, removes their wires, gives them
# new guides by an incremental global route, and routes them again with
# the rest of the level's wires kept in place.

source flow/lib/stage.tcl

load_stage 5_2_route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets in violation
# ----------------------------------------------------------------------------

set report $report_dir/5_2_route_drc.rpt
if {![file exists $report]} {
  error "no detailed-routing violation report $report"
}
set channel [open $report]
set names [dict create]
set unparsed 0
while {[gets $channel line] >= 0} {
  if {![string match "*srcs:*" $line]} {
    continue
  }
  foreach source [lrange [split [string trim $line]] 1 end] {
    if {[string match "net:*" $source]} {
      dict set names [string range $source 4 end] 1
    } elseif {![string match "inst:*" $source] && ![string match "obs:*" $source]
              && ![string match "blockage*" $source] && $source ne ""} {
      incr unparsed
      puts "route_repair: source not read: $source"
    }
  }
}
close $channel
if {$unparsed > 0} {
  error "route_repair: $unparsed violation sources not read"
}

# A detailed route that ended clean is saved as it is, with its report as
# this stage's: routing it again would only repeat its checks (about 25 GB
# at the top).
if {[dict size $names] == 0} {
  puts "route_repair: no net in violation, the detailed route is kept"
  file copy -force $report $report_dir/5_3_repair_drc.rpt
  save_stage 5_3_repair
  report_drc_count $report_dir/5_3_repair_drc.rpt
} else {

  # ----------------------------------------------------------------------------
  # Wires out, new guides, routing again
  # ----------------------------------------------------------------------------

  global_route -start_incremental
  set removed 0
  foreach name [dict keys $names] {
    # the report escapes bus brackets, as the database may too
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "route_repair: net $name of the report is not in the database"
    }
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/5_3_congestion.rpt
  puts "route_repair: [dict size $names] nets in violation, $removed wires removed"

  detailed_route -droute_end_iter $repair_iterations -output_drc $report_dir/5_3_repair_drc.rpt \
    -drc_report_iter_step 5 -verbose 1
  save_stage 5_3_repair
  report_drc_count $report_dir/5_3_repair_drc.rpt
}
