# Graph builder top level with the four-lane round tile: limits of the
# specification

include = "signoff/lsh_builder.limits.toml"

# One 256-hit event every 800 cycles at most, back to back. The power goal
# of the included limits holds at this rate too. The tile keeps its frame,
# which that tile's own limits freeze, so this level freezes nothing.
[[goal]]
figure = "bench_cycles_per_event"
max = 800
