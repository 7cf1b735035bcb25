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
# Tile port budgets in function, derived from the top's (specification 10.4)
# ----------------------------------------------------------------------------

# Operands from the collectors over the array
[[timing.port]]
name      = ["opnd_data"]
modes     = ["func"]
input_ns  = [0.0, 0.615]

# Results to the writeback arbiter
[[timing.port]]
name      = ["res_data", "res_mask"]
modes     = ["func"]
output_ns = [0.0, 0.655]

# Up-sweep total to the top's reduction register
[[timing.port]]
name      = ["red_total"]
modes     = ["func"]
output_ns = [0.0, 0.556]

# Pairing register in the top, cycle 1
[[timing.port]]
name      = ["ctl_valid", "reset"]
modes     = ["func"]
input_ns  = [0.0, 0.420]

# Control bundle from the decode register
[[timing.port]]
name      = ["ctl_*"]
modes     = ["func"]
input_ns  = [0.0, 0.570]

# Level 3 exchange with the adjacent partner
[[timing.port]]
name      = ["net3_*"]
modes     = ["func"]
input_ns  = [0.0, 0.581]
output_ns = [0.0, 0.311]

# Exchanges two pitches away
[[timing.port]]
name      = ["net4_*", "net9_*"]
modes     = ["func"]
input_ns  = [0.0, 0.516]
output_ns = [0.0, 0.496]

# Exchanges with the adjacent row
[[timing.port]]
name      = ["net5_*", "net8_*"]
modes     = ["func"]
input_ns  = [0.0, 0.456]
output_ns = [0.0, 0.436]

# Levels 6 and 7 exchange
[[timing.port]]
name      = ["net6_*"]
modes     = ["func"]
input_ns  = [0.0, 0.496]
output_ns = [0.0, 0.516]

# Level 10 exchange into the result register
[[timing.port]]
name      = ["net10_*"]
modes     = ["func"]
input_ns  = [0.0, 0.396]
output_ns = [0.0, 0.496]

# Adjacent scan-tree hops
[[timing.port]]
name      = ["tree_up4_*", "tree_up16_*", "tree_pair_*"]
modes     = ["func"]
input_ns  = [0.0, 0.296]
output_ns = [0.0, 0.596]

# Scan-tree hops two pitches away
[[timing.port]]
name      = ["tree_up8_*", "tree_up32_*", "tree_down16_*"]
modes     = ["func"]
input_ns  = [0.0, 0.356]
output_ns = [0.0, 0.656]

# Diagonal down-sweep hop into its wire stage
[[timing.port]]
name      = ["tree_down8_*"]
modes     = ["func"]
input_ns  = [0.0, 0.568]
output_ns = [0.0, 0.519]

# Row-end down-sweep hop into its wire stage
[[timing.port]]
name      = ["tree_down4_*"]
modes     = ["func"]
input_ns  = [0.0, 0.643]
output_ns = [0.0, 0.594]

# Scan chain hops
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.643]
output_ns = [0.0, 0.594]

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
