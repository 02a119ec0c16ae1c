# Round tile partition: limits of the specification

kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Power and IR drop are judged on traffic at the full event rate: the
# workload run's back-to-back events, from the first hit offered to the
# last adjacency word taken.
[power]
workload = "test=workload,seed=1"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_256x34 = 2.5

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

# Outline at RTL freeze: 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 14090
