# Round tile of the 1.2 GHz grade: limits of the specification
#
# The four-lane derivative's function, closed with clk at 1.2 GHz (30 times
# the bunch-crossing clock). Every other limit is the four-lane tile's. The
# grade drops into the same slot of the same top: outline, ports, pins and
# pin order stay those of the frozen tile. Its cells, wires and clock tree
# are its own. The testbench's runs are the four-lane ones, and the sign-off
# adds the period itself, so the workload run keeps its four-lane name.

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
# last adjacency word taken. The SRAM estimates of 4 and 2.5 mW hold at
# 1.12 GHz and are scaled here with the clock.
[power]
workload = "test=workload,seed=1,lanes=4"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
macro_mw.fakeram_256x64 = 4.29
macro_mw.fakeram7_256x34 = 2.68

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

# Outline of the frozen tile: 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 14090

[[goal]]
figure = "bench_cycles_per_event"
max = 800
