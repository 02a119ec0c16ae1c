# ============================================================================
# lsh_merge.toml
# Sign-off configuration of the merge partition
# ============================================================================
include = ["signoff/lsh_merge.limits.toml", "signoff/lsh_merge.common.toml", "signoff/lsh_merge.modes.toml"]
design  = "designs/lsh_merge.json"

[files]
synth = "build/lsh_merge/1_synth.v"
def   = "build/lsh_merge/6_final.def"
gds   = "build/lsh_merge/6_final.gds"
