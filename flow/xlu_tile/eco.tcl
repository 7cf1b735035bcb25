# ============================================================================
# eco.tcl
# Lane tile timing repair on the routed database
# ============================================================================

source flow/lib/stage.tcl

# Repair margins on extracted parasitics. In run T11 the routed tile met
# sign-off up to 28 ps worse in setup and 14 ps worse in hold than repair
# had seen, and flat timing reads hold inside a block up to 6 ps worse than
# the block alone.
set eco_setup_margin  20
set eco_hold_margin   12

# The test_mode tree reached the clock gates' SE pins at up to 331 ps
# against 320 ps at SS in run T11 after the new route, so slew and load
# are repaired with 10% in hand.
set eco_slew_margin   10

# Scan inputs are lengthened up to three buffers for hold, so that the
# routed thresholds can balance their hold against setup. One BUFx2 at SLVT
# takes about 17 ps of setup at SS, so a buffer goes in only where the
# chain's fastest setup leaves 22 ps.
set eco_port_chain    3
set eco_port_buffer   BUFx2_ASAP7_75t_SL
set eco_port_room     22
set eco_input_buffer  BUFx2_ASAP7_75t_L
set eco_trim_passes   2
set eco_setup_buffering {}
set eco_incremental   0

# A register group with less than 10 ps of setup slack on its inputs, 60 ps
# more on its outputs and 8 ps of hold slack takes one delay stage (about
# 28 ps at SS and 15 ps at FF). Hold repair then takes what the stage costs
# on internal paths; the register file's entries had 10 to 15 ps in T16.
set eco_useful_skew   1
set eco_skew_capture  10
set eco_skew_room     60
set eco_skew_hold     8

# Registers on port paths may end at most 40 ps after the mean arrival
# (sign-off: 44.45 ps, 5% of the period), counting each stage as 30 ps at
# SS and 16 ps at FF. The test controls, held by case analysis in sign-off,
# make no port paths.
set eco_skew_port_limit  40
set eco_skew_stage       {ss 30 ff 16}
set eco_skew_static_ports {scan_en test_mode}

# The last round's trims make a register faster where it still captures
# with less than 5 ps of setup, while hold into and out of it keeps 6 ps,
# the most by which flat timing has read hold inside the tile worse than
# the tile alone.
set eco_trim_flop_margin 5
set eco_trim_flop_hold   6

# Repair reads the extracted parasitics. On the global route's instead,
# repair_design stopped on a net whose route reached one of its two pins
# (RSZ-0074, T19).
set eco_parasitics    spef

# Routing again is limited to the changed nets and those of cells within
# a micron of a changed cell.
set eco_reroute_all   0
set eco_neighbour_halo 1.0

source flow/lib/eco.tcl
