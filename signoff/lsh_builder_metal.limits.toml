# Graph builder top level with the metal-fixed tile: limits of the specification

include = "signoff/lsh_builder.limits.toml"

# The fix lies inside the round tile, whose base layers, outline and pins
# are frozen by that tile's own limits. The top's layout does not change, so
# this level freezes nothing of its own.
