# ============================================================================
# lsh_builder.modes.toml
# Graph builder modes at 1.12 GHz
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/lsh_builder.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lsh_builder.sdc"]
