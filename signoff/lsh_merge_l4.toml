# ============================================================================
# lsh_merge_l4.toml
# Sign-off configuration of the merge beside the four-lane tile
# ============================================================================
# The merge is reused as built. It is run again on the derivative's design
# file, whose testbench runs carry +lanes=4, so that its power is that of
# the four-lane workload.
include = ["signoff/lsh_merge_l4.limits.toml", "signoff/lsh_merge.common.toml", "signoff/lsh_merge.modes.toml"]
design  = "build/l4/src/designs/lsh_merge.json"

# The final layout is the frozen merge's own, and the sign-off refuses a
# start that is the final layout itself, so the start is the floorplan that
# set the merge's outline and pins.
[frozen]
start  = "build/lsh_merge/2_floorplan.def"
reason = "the merge is reused as built, so it keeps the outline, ports, pins and pin order of its floorplan"

[files]
synth = "build/lsh_merge/1_synth.v"
def   = "build/lsh_merge/6_final.def"
gds   = "build/lsh_merge/6_final.gds"
