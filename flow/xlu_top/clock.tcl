# ============================================================================
# clock.tcl
# Unit top clock settings used before the tree
# ============================================================================

# The top's tree runs on M6 and M7 across the array, so the clock wire
# estimate follows M7 rather than the platform's 51 ohm/um.
set_wire_rc -clock -layer M7

set clock_port   clk
set clock_layer  M6
