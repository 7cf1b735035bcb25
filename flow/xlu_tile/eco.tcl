# ============================================================================
# eco.tcl
# Lane tile timing repair on the routed database
# ============================================================================

source flow/lib/stage.tcl

# Repair margins on extracted parasitics. Flat timing read hold inside a
# block up to 6 ps worse than the block alone, so hold keeps that much.
set eco_setup_margin 5
set eco_hold_margin  8

source flow/lib/eco.tcl
