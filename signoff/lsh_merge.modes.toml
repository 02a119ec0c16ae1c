# ============================================================================
# lsh_merge.modes.toml
# Merge modes and port budgets at 1.12 GHz
# ============================================================================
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
sdc  = ["constraints/lsh_merge.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lsh_merge.sdc"]

