# ============================================================================
# lsh_builder_l4_power.toml
# Power and IR drop of the top with the four-lane tile, standing in
# ============================================================================
# As signoff/lsh_tile_l4_power.toml for the top: the top's power and IR
# limits with the workload run's real name, run with --only power,ir after
# the tile's stand-in run, whose report gives the tiles' power. It is not a
# sign-off configuration.
include = ["signoff/lsh_builder.power.toml", "signoff/lsh_builder.common.toml"]
design  = "build/l4/src/designs/lsh_builder.json"
kind    = "block"
kit     = "asap7"
cells   = 20000

[vars]
tile_dir    = "build/l4/lsh_tile"
tile_report = "build/signoff/lsh_tile_l4_power/report.json"

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# The top takes a partition's power from a signed-off run only, so the
# power_mw of the tile's and the merge's stand-in runs at the same workload
# is given here (build/signoff/lsh_tile_l4_power, lsh_merge_l4_power).
[power]
workload = "test=workload,seed=1,lanes=4"
from_ns  = "traffic_start_ns"
to_ns    = "traffic_end_ns"
macro_mw.lsh_tile  = 36.902
macro_mw.lsh_merge = 3.687

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.89286
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "power_mw"
max    = 179

[files]
synth = "build/lsh_builder/1_synth.v"
def   = "build/l4/lsh_builder/6_final.def"
gds   = "build/l4/lsh_builder/6_final.gds"
