# ============================================================================
# lsh_tile_1200.modes.toml
# Round tile modes and port budgets at 1.2 GHz
# ============================================================================
# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every partition port is registered at its pin, and the partition keeps
# 223 ps of the 833.33 ps period between register and pin, so 610 ps lie
# outside. The constraints are the grade's source copy.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.610]
output_ns = [0.0, 0.610]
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
sdc  = ["build/g1200/src/constraints/lsh_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/g1200/src/constraints/lsh_tile.sdc"]

