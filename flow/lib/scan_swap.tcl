# ============================================================================
# scan_swap.tcl
# Swap every DFFHQN flop for the scan flop of its drive
# ============================================================================

# scan_replace crashes on ASAP7, so the swap is made in odb. SDFH keeps the
# D, CLK and QN pins of DFFHQN; SI and SE are tied low until the chains are
# stitched.

set block [ord::get_db_block]
set db    [ord::get_db]

set tie_net  [odb::dbNet_create $block scan_tie_low]
set tie_inst [odb::dbInst_create $block [$db findMaster $tie_low_cell] scan_tie_low]
[$tie_inst findITerm L] connect $tie_net

set swapped [dict create]
foreach inst [$block getInsts] {
  set flop_master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $flop_master -> drive suffix]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$suffix]
  if {$scan_master eq "NULL"} {
    error "no scan flop SDFHx${drive}_ASAP7_75t_$suffix for [$inst getName]"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SI] connect $tie_net
  [$scan findITerm SE] connect $tie_net
  dict incr swapped [$scan_master getName]
}

# Any flop left without a scan twin is an error, except the reset
# synchronizers' flops with asynchronous clear. No scan flop has one, and
# they stay off the chains (design review DR-18).
set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master_name]} {
    dict incr swapped "$master_name (kept, asynchronous clear)"
    continue
  }
  if {[string match DFF* $master_name] || [string match DHL* $master_name] || [string match DLL* $master_name]} {
    puts "scan_swap: [$inst getName] ($master_name) has no scan flop"
    incr plain
  }
}
if {$plain > 0} {
  error "scan_swap: $plain flops or latches left without scan"
}

dict for {master count} $swapped {
  puts [format "scan_swap: %6d %s" $count $master]
}
