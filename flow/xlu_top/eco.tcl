# ============================================================================
# eco.tcl
# Unit top timing repair on the routed database
# ============================================================================

source flow/lib/stage.tcl

# Repair margins on extracted parasitics
set eco_setup_margin 5
set eco_hold_margin  5

source flow/lib/eco.tcl
