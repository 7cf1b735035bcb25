# ============================================================================
# xlu_tile_shift.sdc
# Scan-shift constraints of the lane tile
# ============================================================================

# units: ps, fF

# ----------------------------------------------------------------------------
# Clock and loads
# ----------------------------------------------------------------------------

set shift_period         10000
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

# scan ends: the top's 4000 at its west-edge scan pins and up to 500 um of
# route across the array, 400
set scan_input           4400
set scan_output          4400

# Functional ports carry no shift data and keep the scan budget.
set port_input           4400
set port_output          4400

# The level 3 hop keeps function's derived minimum (60 ps, see the
# function constraints), since its sending side is the same logic.
set net3_min             60

# tile_index: tied at the top, two core cycles
set index_bound          1778

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period $shift_period [get_ports clk]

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

# Shift holds scan_en and test_mode at 1, so every flop takes SI and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Ports on clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]

# scan chains
set_input_delay  {*}$clk_arrival -max $scan_input  [get_ports scan_in*]
set_input_delay  {*}$clk_arrival -min 0            [get_ports scan_in*]
set_output_delay {*}$clk_arrival -max $scan_output [get_ports scan_out*]
set_output_delay {*}$clk_arrival -min 0            [get_ports scan_out*]

# functional ports
set functional_inputs  [get_ports {reset opnd_data ctl_* net*_in tree_*_in}]
set functional_outputs [get_ports {net*_out tree_*_out res_data res_mask red_total}]

set_input_delay  {*}$clk_arrival -max $port_input  $functional_inputs
set_input_delay  {*}$clk_arrival -min 0            $functional_inputs
set_output_delay {*}$clk_arrival -max $port_output $functional_outputs
set_output_delay {*}$clk_arrival -min 0            $functional_outputs

# the level 3 hop's minimum
set_input_delay  {*}$clk_arrival -min $net3_min     [get_ports net3_in*]
set_output_delay {*}$clk_arrival -min -$net3_min    [get_ports net3_out*]

# ----------------------------------------------------------------------------
# Static tile position
# ----------------------------------------------------------------------------

# tile_index is tied at the top and never switches while the clock runs,
# so its cone has no hold relation to the clock. The two-cycle bound keeps
# that cone settled well inside the reset that follows power-up.
set_max_delay $index_bound -ignore_clock_latency -from [get_ports tile_index]
set_false_path -hold -from [get_ports tile_index]
