# ============================================================================
# lsh_builder.common.toml
# Graph builder settings shared by every top run
# ============================================================================
# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# Scan inputs are timed in func mode too, with the shift-mode budget.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "reset pins, asserted asynchronously; each reaches only the first stage of its two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_control.commit_toggle", "u_ring_control.request_toggle", "u_status.acknowledge_toggle"]
reason = "commit and capture-request toggles into clk, acknowledge toggle into ring_clk, each through lsh_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_global.shift_update", "u_ring_station*.update"]
to     = ["u_config_copy*.cfg_shift", "u_config_copy*.cfg_proj"]
reason = "the update registers hold for at least 2 ring_clk cycles after a commit, and the core-side copies load only on the synchronized commit toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_status.hold"]
to     = ["u_ring_global.chain"]
reason = "the hold register is written before the acknowledge toggles, and the ring loads it only on the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Hardened partitions and macros
# ----------------------------------------------------------------------------
# The configuration that includes this file names the partitions' folders and
# the sign-off runs that the tile and the merge passed.
[[macro]]
name = "lsh_tile"
lef  = "$tile_dir/lsh_tile.lef"
gds  = "$tile_dir/6_final.gds"
lib  = { slow = "$tile_dir/lsh_tile_SS.lib", typical = "$tile_dir/lsh_tile_TT.lib", fast = "$tile_dir/lsh_tile_FF.lib" }
report = "$tile_report"

[[macro]]
name = "lsh_merge"
lef  = "$merge_dir/lsh_merge.lef"
gds  = "$merge_dir/6_final.gds"
lib  = { slow = "$merge_dir/lsh_merge_SS.lib", typical = "$merge_dir/lsh_merge_TT.lib", fast = "$merge_dir/lsh_merge_FF.lib" }
report = "$merge_report"

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
