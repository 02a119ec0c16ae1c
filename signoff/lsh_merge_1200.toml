# ============================================================================
# lsh_merge_1200.toml
# Sign-off configuration of the merge at 1.2 GHz
# ============================================================================
# The grade's sources and design file are made by make g1200-src in
# build/g1200/src; the merge by make g1200-merge.
include = ["signoff/lsh_merge_1200.limits.toml", "signoff/lsh_merge.common.toml", "signoff/lsh_merge_1200.modes.toml"]
design  = "build/g1200/src/designs/lsh_merge.json"

[frozen]
start  = "build/lsh_merge/6_final.def"
reason = "the grade drops into the frozen merge's slot of the top, so it keeps that merge's outline, ports, pins and pin order"

[files]
synth = "build/g1200/lsh_merge/1_synth.v"
def   = "build/g1200/lsh_merge/6_final.def"
gds   = "build/g1200/lsh_merge/6_final.gds"
