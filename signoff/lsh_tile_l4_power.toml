# ============================================================================
# lsh_tile_l4_power.toml
# Power and IR drop of the four-lane tile, standing in
# ============================================================================
# The derivative's locked limits take the workload run's name from the
# tile's limits (test=workload,seed=1), while every run of the derivative
# carries +lanes=4, so its power and IR checks find no workload run (see
# signoff/pending). This configuration repeats the tile's power and IR
# limits with the run's real name and is run with --only power,ir. It is not
# a sign-off configuration.
include = ["signoff/lsh_tile.common.toml"]
design  = "build/l4/src/designs/lsh_tile.json"
kind    = "block"
kit     = "asap7"
cells   = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
workload = "test=workload,seed=1,lanes=4"
from_ns  = "traffic_start_ns"
to_ns    = "traffic_end_ns"
macro_mw.fakeram_256x64  = 4.0
macro_mw.fakeram7_256x34 = 2.5

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.89286
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[files]
synth = "build/l4/lsh_tile/1_synth.v"
def   = "build/l4/lsh_tile/6_final.def"
gds   = "build/l4/lsh_tile/6_final.gds"
