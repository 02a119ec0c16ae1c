# ============================================================================
# lsh_builder_l4.toml
# Sign-off configuration of the top level with the four-lane tile
# ============================================================================
# The derivative's sources and design file are made by make l4-src in
# build/l4/src; the top with the derivative tile's views by make l4-top.
include = ["signoff/lsh_builder_l4.limits.toml", "signoff/lsh_builder.power.toml", "signoff/lsh_builder.common.toml", "signoff/lsh_builder.modes.toml"]
design  = "build/l4/src/designs/lsh_builder.json"

[vars]
tile_dir     = "build/l4/lsh_tile"
tile_report  = "build/signoff/lsh_tile_l4/report.json"
merge_report = "build/signoff/lsh_merge_l4/report.json"
merge_dir    = "build/lsh_merge"

[files]
synth = "build/lsh_builder/1_synth.v"
def   = "build/l4/lsh_builder/6_final.def"
gds   = "build/l4/lsh_builder/6_final.gds"
