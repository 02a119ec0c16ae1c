# Graph builder top level of the 1.2 GHz grade: limits of the specification
#
# The four-lane derivative with clk at 1.2 GHz, one 256-hit event every 800
# cycles at most, back to back. It drops into the quadrant's slot: outline,
# ports, pins and pin order stay those of the frozen top. Its cells, wires
# and clock tree are its own. Each partition's power comes from its own
# sign-off run of this grade.

kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power and IR drop are judged on traffic at the full event rate: the
# workload run's back-to-back events, from the first hit offered to the
# last adjacency word taken. Each partition's power comes from its own
# sign-off run of this grade on the same workload.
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
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["hit_*", "adj_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "event_overhead_cycles"
value = "bench_cycles_per_event - 3072 / bench_lanes"
max = 32

# Outline at RTL freeze: the partitions at their starting utilization, in a
# 2.5:1 rectangle
[[goal]]
figure = "die_area_um2"
max = 78940

[[goal]]
figure = "aspect_ratio"
value = "die_width_um / die_height_um"
min = 2.49
max = 2.51

# Power at the full event rate, in the window above: at most 179 mW, 15%
# below the 210.5 mW that release 1.0.1 draws there (top 5.09, four round
# tiles of 48.82, merge 10.17). It holds at the four-lane rate and at
# 1.2 GHz too.
[[goal]]
figure = "power_mw"
max = 179

[[goal]]
figure = "bench_cycles_per_event"
max = 800

[frozen]
keep = ["ports", "pins", "pin_order", "outline"]
