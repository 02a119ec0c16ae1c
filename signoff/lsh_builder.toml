# ============================================================================
# lsh_builder.toml
# Sign-off configuration of the graph builder top level
# ============================================================================
include = ["signoff/lsh_builder.limits.toml", "signoff/lsh_builder.power.toml", "signoff/lsh_builder.common.toml", "signoff/lsh_builder.modes.toml"]
design  = "designs/lsh_builder.json"

[vars]
tile_dir     = "build/lsh_tile"
tile_report  = "build/signoff/lsh_tile/report.json"
merge_report = "build/signoff/lsh_merge/report.json"
merge_dir    = "build/lsh_merge"

[files]
synth = "build/lsh_builder/1_synth.v"
def   = "build/lsh_builder/6_final.def"
gds   = "build/lsh_builder/6_final.gds"
