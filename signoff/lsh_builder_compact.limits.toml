# Graph builder top level of the compact derivative: limits of the
# specification
#
# The four-lane derivative (one 256-hit event every 800 cycles at most,
# back to back, clk at 1.12 GHz) in a quadrant slot 10% smaller: a 2.5:1
# rectangle of 421.3 x 168.5 um, against the 78,936 um2 of the four-lane
# top. Its ports and pin order (edge and order) stay those of the four-lane
# top, so the graph engine's frozen pin order holds; its outline, pin
# positions, cells, wires and clock tree are its own. Each partition's
# power comes from its own sign-off run of the compact derivative. These
# are the top's limits, given here in full rather than included, because
# every run of the derivative's testbench carries +lanes=4, so its
# workload run has a name of its own.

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
# sign-off run of the compact derivative on the same workload.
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

# Outline of the smaller slot: a 2.5:1 rectangle of 421.3 x 168.5 um, at
# most 71,000 um2, 10% below the four-lane top's 78,936 um2
[[goal]]
figure = "die_area_um2"
max = 71000

[[goal]]
figure = "die_width_um"
max = 421.3

[[goal]]
figure = "die_height_um"
max = 168.5

[[goal]]
figure = "aspect_ratio"
value = "die_width_um / die_height_um"
min = 2.49
max = 2.51

# Power at the full event rate, in the window above: at most 179 mW, 15%
# below the 210.5 mW that release 1.0.1 draws there (top 5.09, four round
# tiles of 48.82, merge 10.17). It holds at the four-lane rate and in the
# compact derivative too.
[[goal]]
figure = "power_mw"
max = 179

[[goal]]
figure = "bench_cycles_per_event"
max = 800

[frozen]
keep = ["ports", "pin_order"]
