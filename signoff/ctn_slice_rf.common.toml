# =============================================================================
# ctn_slice_rf.common.toml - modes, budgets and checks of the register-file slice
# =============================================================================

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
# The constraints name the statistics memory's cell in a variable of each
# mode, for the derating of its typical-only view.
[[mode]]
name = "func"
sdc  = ["constraints/ctn_slice.sdc"]
vars = { STATS_MACRO = "fakeregfile_128x64" }

[[mode]]
name = "shift"
sdc  = ["constraints/ctn_slice.sdc"]
vars = { STATS_MACRO = "fakeregfile_128x64" }

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Every slice port is registered on both sides of the boundary, so each side
# gets half of the cycle less the flops' own delay and the channel wire.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after the first global placement"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the slice's reset arrives registered from the top, so there is no synchronizer for test_mode to bypass; the port keeps the pin order of every level"
