# ============================================================================
# lsh_tile.toml
# Sign-off configuration of the round tile
# ============================================================================
include = ["signoff/lsh_tile.limits.toml", "signoff/lsh_tile.common.toml", "signoff/lsh_tile.modes.toml"]
design  = "designs/lsh_tile.json"

[files]
synth = "build/lsh_tile/1_synth.v"
def   = "build/lsh_tile/6_final.def"
gds   = "build/lsh_tile/6_final.gds"
