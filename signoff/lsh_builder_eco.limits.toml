# Graph builder top level with the changed tile: limits of the specification

include = "signoff/lsh_builder.limits.toml"

# The late change lies inside the round tile, whose outline, pins and
# placement are frozen by the changed tile's own limits. The top's layout
# does not change, so this level freezes nothing of its own.
