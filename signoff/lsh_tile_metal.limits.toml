# Round tile with the distance cut as a metal-only fix: limits of the specification

include = "signoff/lsh_tile.limits.toml"

# The fix is made in metal on the changed tile as signed off: every cell,
# fill included, keeps its master and its place, the clock tree keeps its
# cells and sinks, and outline, ports and pins stay as they were. Only
# spare cells that are already placed can take on a function. The masks
# from V4 up are not remade, so wires and vias on them stay as they were.
[frozen]
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6"]
