# Graph builder top level with the changed tile: limits of the specification

include = "signoff/lsh_builder.limits.toml"

# The top takes the changed tile as it stands: outline, pins, ports, clock
# tree and every placed cell stay as they were
[frozen]
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
