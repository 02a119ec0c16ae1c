# Merge partition beside the four-lane round tile: limits of the
# specification
#
# The merge is reused as built: its layout, outline, ports and pins are
# those of the frozen merge. It is judged again here because at the
# four-lane rate it reads the tiles' lists at 768 cycles per event, so its
# power, and the top's that counts it, come from the four-lane workload run.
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
keep = ["ports", "pins", "pin_order", "outline"]

# Outline at RTL freeze: 50% starting utilization
[[goal]]
figure = "die_area_um2"
max = 6025
