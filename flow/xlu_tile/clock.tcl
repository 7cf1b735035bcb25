# ============================================================================
# clock.tcl
# Lane tile clock settings used before the tree
# ============================================================================

# The platform estimates clock wire at 51 ohm/um, near M2. The tile's clock
# runs on M5 (19 ohm/um), so the estimate follows that layer.
set_wire_rc -clock -layer M5

set clock_port   clk
set clock_layer  M4
