# ============================================================================
# lsh_tile_l4.toml
# Sign-off configuration of the four-lane derivative tile
# ============================================================================
# The derivative's sources and design file are made by make l4-src in
# build/l4/src; the tile by make l4-tile.
include = ["signoff/lsh_tile_l4.limits.toml", "signoff/lsh_tile.common.toml", "signoff/lsh_tile.modes.toml"]
design  = "build/l4/src/designs/lsh_tile.json"

[frozen]
start  = "build/lsh_tile/6_final.def"
reason = "the derivative drops into the frozen tile's slot of the top, so it keeps that tile's outline, ports, pins and pin order"

[files]
synth = "build/l4/lsh_tile/1_synth.v"
def   = "build/l4/lsh_tile/6_final.def"
gds   = "build/l4/lsh_tile/6_final.gds"
