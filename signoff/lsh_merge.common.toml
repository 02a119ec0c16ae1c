# ============================================================================
# lsh_merge.common.toml
# Merge settings shared by its sign-off and power runs
# ============================================================================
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

# The tiles' SRAMs stand in the testbench, which simulates the whole builder.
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
