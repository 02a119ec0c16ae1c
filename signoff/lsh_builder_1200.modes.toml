# ============================================================================
# lsh_builder_1200.modes.toml
# Graph builder modes at 1.2 GHz
# ============================================================================
# The constraints are the grade's source copy.
[[mode]]
name = "func"
sdc  = ["build/g1200/src/constraints/lsh_builder.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/g1200/src/constraints/lsh_builder.sdc"]
