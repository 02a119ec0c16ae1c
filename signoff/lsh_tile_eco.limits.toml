# Round tile with the late distance-code change: limits of the specification

include = "signoff/lsh_tile.limits.toml"

# The change is an ECO on the signed-off tile: outline, pins, ports, clock
# tree and every signed-off cell's place stay as they were
[frozen]
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
