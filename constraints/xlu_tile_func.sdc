# ============================================================================
# xlu_tile_func.sdc
# Functional-mode constraints of the lane tile
# ============================================================================

# units: ps, fF

# ----------------------------------------------------------------------------
# Clock and loads
# ----------------------------------------------------------------------------

set core_period          889
set setup_uncertainty    27
set hold_uncertainty     8
set derate               0.05
set port_load            5

# Timing views are written with the global port_driver set to "" first, as
# write_timing_model would count the clock port's driver into every arc.
if {![info exists port_driver]} {
  set port_driver        BUFx2_ASAP7_75t_R
}

# ----------------------------------------------------------------------------
# Port budgets after the mean clock arrival
# ----------------------------------------------------------------------------

# A hop between tiles has one cycle less the setup uncertainty, 862 ps.
# Buffered routes on M6 and M7 take 0.8 ps/um, so 150 ps over two pitches
# of 92 um. The planning figures are:
#
#   wire      adjacent 30, two pitches 150, diagonal 225, row end 375,
#             over the array 300, from the strip 320
#   launch    register 100 (clock to Q and pin driver), level 2 350
#   capture   one level 80, levels 6 and 7 120, result 200, combine 400,
#             wire stage 50, setup included
#
# Where two tiles share a hop, what is left after launch, wire and capture
# is split evenly between them. Each input budget is then the launch share
# plus the wire, and each output budget the wire plus the capture share.

# operands: top's 315 in, then 370 um of M7 down to row 3
set opnd_input           615

# results: 370 um of M7 from row 0 to the south edge, then the top's 355 out
set res_output           655

# control: decode register 100, select expansion 150, 400 um from the strip
set control_input        570

# reset: the top's reset register 100 and the same wire
set reset_input          420

# ctl_valid: the top's pairing register 100 and the same wire, in cycle 1
set valid_input          420

# tile_index: tied at the top, two core cycles
set index_bound          1778

# red_total: launch 100, 370 um to the top's register 300, capture 50, 412 spare
set red_output           556

# level 3, adjacent: level 2 launch 350, wire 30, capture 80, 402 spare
set net3_input           581
set net3_output          311

# levels 4 and 9, two pitches: 100, 150, 80, 532 spare
set net_far_input        516
set net_far_output       496

# levels 5 and 8, adjacent: 100, 30, 80, 652 spare
set net_near_input       456
set net_near_output      436

# levels 6 and 7, two pitches: 100, 150, 120, 492 spare
set net6_input           496
set net6_output          516

# level 10, adjacent into the result register: 100, 30, 200, 532 spare
set net10_input          396
set net10_output         496

# up-sweep strides 4 and 16 and the lane 3 pair, adjacent: 100, 30, 400, 332 spare
set tree_near_input      296
set tree_near_output     596

# up-sweep strides 8 and 32, down-sweep 16 (rows 1 to 2 pass over a tile): 100, 150, 400, 212 spare
set tree_far_input       356
set tree_far_output      656

# down-sweep 8, diagonal into its wire stage: 100, 225, 50, 487 spare
set down8_input          568
set down8_output         519

# down-sweep 4, 470 um at a row end into its wire stage: 100, 375, 50, 337 spare
set down4_input          643
set down4_output         594

# scan hops through the top, joined tile to tile: as down-sweep 4
set scan_input           643
set scan_output          594

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period $core_period [get_ports clk]

set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# ----------------------------------------------------------------------------
# Derates and port loading
# ----------------------------------------------------------------------------

set_timing_derate -early [expr {1.0 - $derate}] -cell_delay
set_timing_derate -late  [expr {1.0 + $derate}] -cell_delay
set_timing_derate -early [expr {1.0 - $derate}] -net_delay
set_timing_derate -late  [expr {1.0 + $derate}] -net_delay

if {$port_driver ne ""} {
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load -pin_load $port_load [all_outputs]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Function holds scan_en and test_mode at 0, so the scan muxes pass D and
# every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Ports on clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]

proc tile_input {side budget ports} {
  set_input_delay {*}$side -max $budget [get_ports $ports]
  set_input_delay {*}$side -min 0       [get_ports $ports]
}

proc tile_output {side budget ports} {
  set_output_delay {*}$side -max $budget [get_ports $ports]
  set_output_delay {*}$side -min 0       [get_ports $ports]
}

# operands, results, reduction
tile_input  $clk_arrival $opnd_input       opnd_data
tile_output $clk_arrival $res_output       {res_data res_mask}
tile_output $clk_arrival $red_output       red_total

# control from the top
tile_input  $clk_arrival $control_input    ctl_*
tile_input  $clk_arrival $reset_input      reset

# ctl_valid leaves its own register, so its budget replaces the bundle's
tile_input  $clk_arrival $valid_input      ctl_valid

# network exchanges
tile_input  $clk_arrival $net3_input       net3_in
tile_output $clk_arrival $net3_output      net3_out
tile_input  $clk_arrival $net_far_input    {net4_in net9_in}
tile_output $clk_arrival $net_far_output   {net4_out net9_out}
tile_input  $clk_arrival $net_near_input   {net5_in net8_in}
tile_output $clk_arrival $net_near_output  {net5_out net8_out}
tile_input  $clk_arrival $net6_input       net6_in
tile_output $clk_arrival $net6_output      net6_out
tile_input  $clk_arrival $net10_input      net10_in
tile_output $clk_arrival $net10_output     net10_out

# scan tree exchanges
tile_input  $clk_arrival $tree_near_input  {tree_up4_in tree_up16_in tree_pair_in}
tile_output $clk_arrival $tree_near_output {tree_up4_out tree_up16_out tree_pair_out}
tile_input  $clk_arrival $tree_far_input   {tree_up8_in tree_up32_in tree_down16_in}
tile_output $clk_arrival $tree_far_output  {tree_up8_out tree_up32_out tree_down16_out}
tile_input  $clk_arrival $down8_input      tree_down8_in
tile_output $clk_arrival $down8_output     tree_down8_out
tile_input  $clk_arrival $down4_input      tree_down4_in
tile_output $clk_arrival $down4_output     tree_down4_out

# scan hops, idle in function
tile_input  $clk_arrival $scan_input       scan_in
tile_output $clk_arrival $scan_output      scan_out

# ----------------------------------------------------------------------------
# Static tile position
# ----------------------------------------------------------------------------

# tile_index is tied at the top and never switches while the clock runs,
# so its cone has no hold relation to the clock. The two-cycle bound keeps
# that cone settled well inside the reset that follows power-up.
set_max_delay $index_bound -ignore_clock_latency -from [get_ports tile_index]
set_false_path -hold -from [get_ports tile_index]
