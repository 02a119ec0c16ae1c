# ============================================================================
# lsh_tile.common.toml
# Round tile settings shared by the frozen and ECO runs
# ============================================================================
# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every partition port is registered at its pin, and the partition keeps
# 223 ps of the period between register and pin, so 670 ps lie outside.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.670]
output_ns = [0.0, 0.670]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[mode]]
name = "func"
sdc  = ["constraints/lsh_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lsh_tile.sdc"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
