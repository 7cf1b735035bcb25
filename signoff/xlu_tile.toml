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
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the flow's own odb scripts after synthesis"
