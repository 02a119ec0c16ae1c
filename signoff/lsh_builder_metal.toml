# ============================================================================
# lsh_builder_metal.toml
# Sign-off configuration of the top level with the fixed tile
# ============================================================================
# The doubly patched sources and their design file are made by make
# metal-src in build/metal/src; the top with the fixed tile's views by make
# metal-top.
include = ["signoff/lsh_builder_metal.limits.toml", "signoff/lsh_builder.power.toml", "signoff/lsh_builder.common.toml", "signoff/lsh_builder.modes.toml"]
design  = "build/metal/src/designs/lsh_builder.json"

[vars]
tile_dir     = "build/metal/lsh_tile"
tile_report  = "build/signoff/lsh_tile_metal/report.json"
merge_report = "build/signoff/lsh_merge/report.json"
merge_dir    = "build/lsh_merge"

[files]
synth = "build/lsh_builder/1_synth.v"
def   = "build/metal/lsh_builder/6_final.def"
gds   = "build/metal/lsh_builder/6_final.gds"
