# ============================================================================
# lsh_builder_1200.toml
# Sign-off configuration of the top level at 1.2 GHz
# ============================================================================
# The grade's sources and design file are made by make g1200-src in
# build/g1200/src; the top with the grade's partition views by make g1200-top.
include = ["signoff/lsh_builder_1200.limits.toml", "signoff/lsh_builder.power.toml", "signoff/lsh_builder.common.toml",
           "signoff/lsh_builder_1200.modes.toml"]
design  = "build/g1200/src/designs/lsh_builder.json"

[vars]
tile_dir     = "build/g1200/lsh_tile"
tile_report  = "build/signoff/lsh_tile_1200/report.json"
merge_report = "build/signoff/lsh_merge_1200/report.json"
merge_dir    = "build/g1200/lsh_merge"

[frozen]
start  = "build/lsh_builder/2_floorplan.def"
reason = "the grade drops into the frozen top's slot of the chip, so it keeps the outline, ports, pins and pin order of the frozen top's floorplan"

[files]
synth = "build/lsh_builder/1_synth.v"
def   = "build/g1200/lsh_builder/6_final.def"
gds   = "build/g1200/lsh_builder/6_final.gds"
