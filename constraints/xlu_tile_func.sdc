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
# Wire between tiles is 0.9 ps/um at SS, as timed on the placed top, over
# pin-to-pin distances of the real floorplan (pitch 105.84 um). The top's
# own nets from the strip and its edge ports are repeated on M6 and M7 and
# take 0.7 ps/um. The figures are:
#
#   wire      facing 10, two pitches 190, diagonal 370, row end 380,
#             operands 300, results 300, strip to column 3 400,
#             tile 15 to the strip 290
#   launch    register 100, level 2 350, select expansion 150 more
#   capture   one level 80, levels 6 and 7 120, result 200, combine 400,
#             wire stage 50, setup included
#
# Where two registers share a hop, what is left after launch, wire and
# capture is split evenly between them. Each input budget is then the
# launch plus the wire plus its share, and each output budget the wire plus
# the capture plus its share. From the top's ports and registers the tile
# takes whatever the top's side leaves.

# operands: the top's 315 in, then 425 um of repeated M7 down to row 3
set opnd_input           615

# results: 424 um of repeated M7 from row 0 to the south edge, then the
# top's 355 out
set res_output           655

# control: decode register 100, select expansion 150, 577 um from the strip
# on repeated M6 and M7, 400
set select_input         650

# control fields straight from the decode register: 100 and the same wire
set control_input        500

# reset: the top's reset register 100 and the same wire
set reset_input          500

# ctl_valid: the top's pairing register 100 and the same wire, in cycle 1
set valid_input          500

# tile_index: tied at the top, two core cycles
set index_bound          1778

# red_total: launch 100, 325 um to the strip 290, capture 50, 422 spare
set red_output           551

# level 3, facing: split by the measured launch through the bypass and
# levels 1 and 2 (645 ps in run T9) and a port buffer, 661, wire 10, and
# the single capture level 191
set net3_input           671
set net3_output          201

# The same hop's minimum: the sending side reaches net3_out no sooner than
# 107 ps after the mean clock arrival at FF (run T21, from a register
# through the bypass and levels 1 and 2), so the receiving side may count
# 60 ps of it as its minimum input delay, and the sending side is held to
# that by its minimum output delay. With no minimum, hold repair at FF put
# two buffers on the 191 ps capture side, which then missed setup at SS by
# 10.2 ps (run T21).
set net3_min             60

# levels 4 and 9, two pitches: 100, 190, 80, 492 spare
set net_far_input        536
set net_far_output       516

# levels 5 and 8, facing: 100, 10, 80, 672 spare
set net_near_input       446
set net_near_output      426

# levels 6 and 7, two pitches: 100, 190, 120, 452 spare
set net6_input           516
set net6_output          536

# level 10, facing, into the result register: 100, 10, 200, 552 spare
set net10_input          386
set net10_output         486

# up-sweep strides 4 and 16, down-sweep 16 and the lane 3 pair, facing: 100, 10, 400, 352 spare
set tree_near_input      286
set tree_near_output     586

# up-sweep strides 8 and 32, two pitches: 100, 190, 400, 172 spare
set tree_far_input       376
set tree_far_output      676

# down-sweep 8, 409 um diagonal into its wire stage: 100, 370, 50, 342 spare
set down8_input          641
set down8_output         591

# down-sweep 4, 421 um at a row end into its wire stage: 100, 380, 50, 332 spare
set down4_input          646
set down4_output         596

# scan hops between column 3 and the top's chain flops: 100, 520, 50, 192
# spare on the way out; on the way in the top's chain flop keeps 66 of
# the spare and the tile 80, since the tile's scan input must also meet
# hold at FF with no minimum delay (T20: -4.1 ps setup and -2.3 ps hold on
# two hops, with no buffer choice that met both)
set scan_input           686
set scan_output          666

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
# every clock gate follows its own enable. The flow leaves both free, so
# that repair also buffers the scan enable and fixes hold on the shift
# paths, and the tile's timing views keep the scan arcs.
if {![info exists ::flow_test_free] || !$::flow_test_free} {
  # test controls at their function values
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Ports on clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]

# A port's minimum is 0 unless a hop has a derived one: the earliest
# arrival after the mean clock arrival on an input, and the earliest
# departure that the sending side keeps on an output.
proc tile_input {side budget ports {minimum 0}} {
  set_input_delay {*}$side -max $budget [get_ports $ports]
  set_input_delay {*}$side -min $minimum [get_ports $ports]
}

proc tile_output {side budget ports {minimum 0}} {
  set_output_delay {*}$side -max $budget [get_ports $ports]
  set_output_delay {*}$side -min [expr {-$minimum}] [get_ports $ports]
}

# operands, results, reduction
tile_input  $clk_arrival $opnd_input       opnd_data
tile_output $clk_arrival $res_output       {res_data res_mask}
tile_output $clk_arrival $red_output       red_total

# control from the top
tile_input  $clk_arrival $select_input     {ctl_select ctl_partner_select ctl_fill ctl_kind ctl_exclusive}
tile_input  $clk_arrival $control_input    {ctl_init ctl_combiner ctl_load_en ctl_load_entry ctl_source ctl_merge ctl_save_en ctl_save_entry ctl_mask}
tile_input  $clk_arrival $valid_input      ctl_valid
tile_input  $clk_arrival $reset_input      reset

# network exchanges
tile_input  $clk_arrival $net3_input       net3_in  $net3_min
tile_output $clk_arrival $net3_output      net3_out $net3_min
tile_input  $clk_arrival $net_far_input    {net4_in net9_in}
tile_output $clk_arrival $net_far_output   {net4_out net9_out}
tile_input  $clk_arrival $net_near_input   {net5_in net8_in}
tile_output $clk_arrival $net_near_output  {net5_out net8_out}
tile_input  $clk_arrival $net6_input       net6_in
tile_output $clk_arrival $net6_output      net6_out
tile_input  $clk_arrival $net10_input      net10_in
tile_output $clk_arrival $net10_output     net10_out

# scan tree exchanges
tile_input  $clk_arrival $tree_near_input  {tree_up4_in tree_up16_in tree_down16_in tree_pair_in}
tile_output $clk_arrival $tree_near_output {tree_up4_out tree_up16_out tree_down16_out tree_pair_out}
tile_input  $clk_arrival $tree_far_input   {tree_up8_in tree_up32_in}
tile_output $clk_arrival $tree_far_output  {tree_up8_out tree_up32_out}
tile_input  $clk_arrival $down8_input      tree_down8_in
tile_output $clk_arrival $down8_output     tree_down8_out
tile_input  $clk_arrival $down4_input      tree_down4_in
tile_output $clk_arrival $down4_output     tree_down4_out

# scan hops, idle in function
tile_input  $clk_arrival $scan_input       scan_in
tile_output $clk_arrival $scan_output      scan_out

# Test controls are timed in the flow only, with the shift budget of
# 4.4 ns in a 10 ns cycle carried over to the core clock, so that repair
# buffers them and fixes their hold without working on their setup.
if {[info exists ::flow_test_free] && $::flow_test_free} {
  tile_input $clk_arrival [expr {4400 - (10000 - $core_period)}] {scan_en test_mode}
}

# ----------------------------------------------------------------------------
# Static tile position
# ----------------------------------------------------------------------------

# tile_index is tied at the top and never switches while the clock runs,
# so its cone has no hold relation to the clock. The two-cycle bound keeps
# that cone settled well inside the reset that follows power-up.
set_max_delay $index_bound -ignore_clock_latency -from [get_ports tile_index]
set_false_path -hold -from [get_ports tile_index]
