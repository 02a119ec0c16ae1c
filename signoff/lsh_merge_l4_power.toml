# ============================================================================
# lsh_merge_l4_power.toml
# Power and IR drop of the merge at the four-lane rate, standing in
# ============================================================================
# The merge is reused as built, but at 768 cycles per event it reads the
# tiles' lists more often than in its own sign-off run. This configuration
# takes the merge's power and IR limits with the derivative's workload run
# and is run with --only power,ir, for the top's stand-in run. It is not a
# sign-off configuration.
include = ["signoff/lsh_merge.common.toml"]
design  = "build/l4/src/designs/lsh_merge.json"
kind    = "block"
kit     = "asap7"
cells   = 38000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
workload = "test=workload,seed=1,lanes=4"
from_ns  = "traffic_start_ns"
to_ns    = "traffic_end_ns"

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
synth = "build/lsh_merge/1_synth.v"
def   = "build/lsh_merge/6_final.def"
gds   = "build/lsh_merge/6_final.gds"
