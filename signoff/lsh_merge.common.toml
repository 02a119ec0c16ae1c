# ============================================================================
# lsh_merge.common.toml
# Merge settings shared by every merge run
# ============================================================================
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
