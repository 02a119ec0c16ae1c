# ============================================================================
# lsh_tile_metal.toml
# Sign-off configuration of the tile with the metal-only distance cut
# ============================================================================
# The doubly patched sources and their design file are made by make
# metal-src in build/metal/src; the fixed tile by make metal-tile.
include = ["signoff/lsh_tile_metal.limits.toml", "signoff/lsh_tile.common.toml", "signoff/lsh_tile.modes.toml"]
design  = "build/metal/src/designs/lsh_tile.json"

[frozen]
start  = "build/eco/lsh_tile/6_final.def"
reason = "the fix is made in metal alone on the changed tile as signed off"

[files]
synth = "build/metal/lsh_tile/1_synth.v"
def   = "build/metal/lsh_tile/6_final.def"
gds   = "build/metal/lsh_tile/6_final.gds"
