# ============================================================================
# xlu_top.toml
# Sign-off configuration of the unit's top level
# ============================================================================

include = "signoff/xlu_top.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/xlu_top/1_synth.v"
odb   = "build/xlu_top/6_final.odb"
gds   = "build/xlu_top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/xlu_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xlu_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Hardened lane tile
# ----------------------------------------------------------------------------

[[macro]]
name = "xlu_tile"
lef  = "build/xlu_tile/views/xlu_tile.lef"
gds  = "build/xlu_tile/7_eco.gds"
lib  = { slow = "build/xlu_tile/views/xlu_tile_ss.lib", typical = "build/xlu_tile/views/xlu_tile_tt.lib", fast = "build/xlu_tile/views/xlu_tile_ff.lib" }

# ----------------------------------------------------------------------------
# Port drivers, loads and shift budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan shift at 100 MHz: ports get 4.0 ns of the 10 ns cycle each way
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the flow's own odb scripts after synthesis"
