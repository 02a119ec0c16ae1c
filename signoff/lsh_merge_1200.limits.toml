# Merge partition of the 1.2 GHz grade: limits of the specification
#
# The merge beside the four-lane tile, closed with clk at 1.2 GHz. Its
# outline, ports, pins and pin order stay those of the frozen merge; its
# cells, wires and clock tree are its own. Power is judged on the four-lane
# workload at the new period.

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
period_ns = 0.83333
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[frozen]
keep = ["ports", "pins", "pin_order", "outline"]

# Outline at RTL freeze: 50% starting utilization
[[goal]]
figure = "die_area_um2"
max = 6025
