# ============================================================================
# lsh_builder_eco.toml
# Sign-off configuration of the top level with the changed tile
# ============================================================================
# The patched sources and their design file are made by make eco-src in
# build/eco/src; the top with the changed tile's views by make eco-top.
include = ["signoff/lsh_builder_eco.limits.toml", "signoff/lsh_builder.power.toml", "signoff/lsh_builder.common.toml", "signoff/lsh_builder.modes.toml"]
design  = "build/eco/src/designs/lsh_builder.json"

[vars]
tile_dir     = "build/eco/lsh_tile"
tile_report  = "build/signoff/lsh_tile_eco/report.json"
merge_report = "build/signoff/lsh_merge/report.json"
merge_dir    = "build/lsh_merge"

[files]
synth = "build/lsh_builder/1_synth.v"
def   = "build/eco/lsh_builder/6_final.def"
gds   = "build/eco/lsh_builder/6_final.gds"

