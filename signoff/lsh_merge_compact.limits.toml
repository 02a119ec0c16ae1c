# Merge partition of the compact derivative: limits of the specification
#
# The merge as the four-lane derivative uses it, clk at 1.12 GHz, reading
# the tiles' lists at the four-lane rate, in the smaller outline of the
# compact derivative. Its ports and pin order (edge and order) stay those
# of the four-lane merge; its outline, pin positions, cells, wires and
# clock tree are its own. The slot's area is judged at the top.
#
# These are the merge's limits, given here in full rather than included,
# because every run of the derivative's testbench carries +lanes=4, so its
# workload run has a name of its own.

kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Power and IR drop are judged on traffic at the full event rate: the
# workload run's back-to-back events, from the first hit offered to the
# last adjacency word taken.
[power]
workload = "test=workload,seed=1,lanes=4"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.89286
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[frozen]
keep = ["ports", "pin_order"]
