# Round tile of the four-lane derivative: limits of the specification

include = "signoff/lsh_tile.limits.toml"

# The derivative runs the search at 4 lanes, for one 256-hit event every
# 800 cycles at most (3072/4 search cycles and 32 of overhead), with the
# function of the current tile. It drops into the same slot of the same top:
# outline, ports, pins and pin order stay those of the frozen tile. Its
# cells, wires and clock tree are its own.
[frozen]
keep = ["ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "bench_cycles_per_event"
max = 800
