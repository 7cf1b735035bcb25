# ============================================================================
# xlu_tile.toml
# Sign-off configuration of the lane tile
# ============================================================================

include = "signoff/xlu_tile.limits.toml"
design  = "designs/xlu_tile.json"

[files]
synth = "build/xlu_tile/1_synth.v"
odb   = "build/xlu_tile/6_final.odb"
gds   = "build/xlu_tile/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/xlu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xlu_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Port drivers, loads and shift budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan shift at 100 MHz: ports get 4.4 ns of the 10 ns cycle each way
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.4]
output_ns = [0.0, 4.4]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the flow's own odb scripts after synthesis"
