# ============================================================================
# lsh_tile_1200.toml
# Sign-off configuration of the tile at 1.2 GHz
# ============================================================================
# The grade's sources and design file are made by make g1200-src in
# build/g1200/src; the tile by make g1200-tile.
include = ["signoff/lsh_tile_1200.limits.toml", "signoff/lsh_tile.common.toml", "signoff/lsh_tile_1200.modes.toml"]
design  = "build/g1200/src/designs/lsh_tile.json"

[frozen]
start  = "build/lsh_tile/6_final.def"
reason = "the grade drops into the frozen tile's slot of the top, so it keeps that tile's outline, ports, pins and pin order"

[files]
synth = "build/g1200/lsh_tile/1_synth.v"
def   = "build/g1200/lsh_tile/6_final.def"
gds   = "build/g1200/lsh_tile/6_final.gds"
