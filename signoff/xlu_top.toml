# ============================================================================
# xlu_top.toml
# Sign-off configuration of the unit's top level
# ============================================================================

include = "signoff/xlu_top.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/xlu_top/1_synth.v"
odb   = "build/xlu_top/7_eco.odb"
gds   = "build/xlu_top/7_eco.gds"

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
hold   = { scan_en = 0, test_mode = 0, "g_tile*.u_tile/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the flow's own odb scripts after synthesis"

# ----------------------------------------------------------------------------
# Scan ports in function
# ----------------------------------------------------------------------------

# In function the scan pins carry nothing and take 100 ps outside.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["apb_prdata[9]", "apb_prdata[11]", "apb_prdata[13]", "apb_prdata[15]", "apb_prdata[16]", "apb_prdata[17]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "read data bits that no register of the map drives: ID has these bits at 0 and CTRL, STATUS, SYNC and PARAM are narrower (Tamarack-XLU interface specification, section 6.1)"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "write data above the widest writable field, STATUS [7:0] (Tamarack-XLU interface specification, section 6.1)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
reason = "asynchronous resets, each brought into both domains by a synchronizer and two plain stages, so that the logic enters reset at the third edge of its clock after the fall and leaves it after the fourth edge after the rise (Tamarack-XLU design specification, sections 8.2 and 8.3)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_apb.request", "u_config_core.acknowledge", "u_status.status"]
reason = "request and acknowledge of the configuration transfer, and the status levels read by APB, each through a two-stage synchronizer (Tamarack-XLU interface specification, sections 5.5 and 6.2)"

[[crossing]]
scheme = "qualified"
from   = ["u_config_apb.payload_enable", "u_config_apb.payload_clear"]
reason = "the transfer's payload, held in the APB domain while the request is open and taken in the core domain only on the synchronized request (Tamarack-XLU interface specification, section 6.2)"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The abstract and the timing models at SS, TT and FF that the compute unit
# reads, committed in views/ as make handoff-top builds them from the final
# database (flow/handoff.mk); those committed are release run R1's
[[rebuilt]]
committed = "views/xlu_top.lef"
built     = "build/xlu_top/handoff/xlu_top.lef"

[[rebuilt]]
committed = "views/xlu_top_*.lib"
built     = "build/xlu_top/handoff/xlu_top_*.lib"

# ----------------------------------------------------------------------------
# Faults for the project's own checks
# ----------------------------------------------------------------------------

# A tile netlist whose clock root is a hold buffer. The top is timed on the
# tile's views, which still hold the good tree, so only flat timing sees
# its registers about 240 ps late.
[[fault]]
name    = "tile_clock_root_weak"
build   = "python3 tests/cases/netlist_fault.py build/xlu_tile/7_eco.v --instance clock_root --master HB1xp67_ASAP7_75t_R"
command = "python3 scripts/flat_timing.py --modes func --corners ss --threads 4 --tile-netlist build/xlu_tile/7_eco.v --tile-spef build/xlu_tile/7_eco.spef --top-netlist build/xlu_top/7_eco.v --top-spef build/xlu_top/7_eco.spef --out build/checks/flat_timing"
says    = "FLAT TIMING FAIL"
needs   = ["build/xlu_tile/7_eco.v", "build/xlu_tile/7_eco.spef", "build/xlu_top/7_eco.v", "build/xlu_top/7_eco.spef"]

# The root of the top's H-tree as a hold buffer, which delays every tile
# and none of the top's own registers
[[fault]]
name    = "top_tree_root_weak"
build   = "python3 tests/cases/netlist_fault.py build/xlu_top/7_eco.v --instance clock_node_r --master HB1xp67_ASAP7_75t_R"
command = "python3 scripts/clock_insertion.py --corners ss --threads 4 --tile-netlist build/xlu_tile/7_eco.v --tile-spef build/xlu_tile/7_eco.spef --top-netlist build/xlu_top/7_eco.v --top-spef build/xlu_top/7_eco.spef --out build/checks/clock_insertion"
says    = "INSERTION FAIL"
needs   = ["build/xlu_tile/7_eco.v", "build/xlu_tile/7_eco.spef", "build/xlu_top/7_eco.v", "build/xlu_top/7_eco.spef"]

# The reduction's valid register fed an unknown, as if reset did not reach
# it, on the netlists that continuous integration simulates
[[fault]]
name    = "red_valid_not_reset"
build   = "python3 tests/cases/netlist_fault.py build/xlu_top/1_synth.v --instance u_reduce_return.red_valid --tie D=x"
command = "python3 scripts/reset_xcheck.py --out build/checks/reset_xcheck"
says    = "XCHECK FAIL"
needs   = ["build/xlu_top/1_synth.v", "build/xlu_tile/1_synth.v"]

# Tile column 3 moved 4 um east, which widens its channel past 12 um
[[fault]]
name    = "channel_too_wide"
build   = "openroad -no_init -exit -python tests/cases/layout_fault.py --odb build/xlu_top/3_place.odb --shift-column 3 --by 4"
command = "openroad -no_init -exit -python flow/check_floorplan.py --top build/xlu_top/3_place.odb --tile build/xlu_tile/3_1_gpl.odb --stitched"
says    = "more than 12.0 um or closed"
needs   = ["build/xlu_top/3_place.odb", "build/xlu_tile/3_1_gpl.odb"]
