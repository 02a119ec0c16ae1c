# ============================================================================
# lsh_tile_eco.toml
# Sign-off configuration of the round tile with the late change
# ============================================================================
# The patched sources and their design file are made by make eco-src in
# build/eco/src; the changed tile by make eco-tile.
include = ["signoff/lsh_tile_eco.limits.toml", "signoff/lsh_tile.common.toml", "signoff/lsh_tile.modes.toml", "signoff/lsh_tile_eco.frozen.toml"]
design  = "build/eco/src/designs/lsh_tile.json"

[files]
synth = "build/eco/lsh_tile/1_synth.v"
def   = "build/eco/lsh_tile/6_final.def"
gds   = "build/eco/lsh_tile/6_final.gds"
