# Chital-LSH graph builder

Chital-LSH is the locality-sensitive-hashing graph builder of a calorimeter
trigger ASIC. It takes an event of up to 256 hits, each with four signed 8-bit
learned coordinates and a hit ID, and returns for every hit its eight nearest
neighbors as one 136-bit adjacency word. Four round tiles (`lsh_tile`) each run
one hash round: a sparse ±1 projection onto six hyperplanes gives a 64-bucket
code, a counting sort orders the hits by bucket, and a window search compares
each hit with the 12 before it and keeps its four nearest. The merge
(`lsh_merge`) reads the four rounds' lists by hit ID, drops duplicates, sorts
the 16 candidates and sends the eight nearest. The top (`lsh_builder`) holds
the stream stages, the hit broadcast, the event sequencer and a configuration
ring on its own 50 MHz clock. The block is implemented in ASAP7 at 1.12 GHz
with 20 SRAM macros, as a top with two hardened partition types.

![Placed top level](runs/lsh_builder_layout.png)

The specification is in `doc/` (reStructuredText): `spec.rst` (function,
distance codes, schedule, floorplan, spare cells, clocking, power, budgets,
late change), `interface.rst` (ports, protocols and registers),
`design_review.rst` (the review table) and `integration.rst` (the
integration notes of the hand-off).

## Status

Release 1.1 is commit 9ab9068 (tag `v1.1`). It adds clock gating for
power: each SRAM takes its clock through its own gate, enabled by its chip
enable, and 56 new gates in each tile, 28 in the merge and 17 in the top clock
the register groups that load on few cycles (`doc/spec.rst`, section "Gated
clocks"). With the two configuration gates that the tile had before, the
builder holds 297 gates. In the specification's power window, the workload
run's eight back-to-back events, the builder draws 139.13 mW, against
210.54 mW at release 1.0.1 and the goal of at most 179 mW.

`make signoff` from a clean checkout of the release commit rebuilt every
level to GDS, the late change's ECO on the new tile included, wrote the spare
inventory of both tiles, and ran the whole sign-off of all five
configurations and every one of the project's checks on both databases, in
64 minutes with THREADS=8 on a 15-core machine (run times vary
with the machine). `make release` and `make handoff` followed in the same
checkout (excerpt in `runs/2026-12-24_release_1.1.txt`). The figures below
come from that run.

| Configuration | `make signoff` | `make release` |
|---|---|---|
| `lsh_tile` | SIGNOFF PASS | SIGNOFF PASS |
| `lsh_merge` | SIGNOFF PASS | SIGNOFF PASS |
| `lsh_builder` | SIGNOFF PASS | SIGNOFF PASS |
| `lsh_tile_eco` | SIGNOFF PASS | SIGNOFF PASS |
| `lsh_builder_eco` | SIGNOFF PASS | SIGNOFF PASS |

No item is pending (there is no `signoff/pending`). The top's aspect-ratio
goal gives 2.5009 (2.49 to 2.51) at both tops. The top with the changed tile
freezes nothing of its own, since the change lies inside the tile, whose
frame, placement and clock tree the changed tile's configuration freezes;
`make eco-top-layout-check` checks that the top's layout (its DEF) equals
the frozen top's byte for byte. Release 1.0.1 is commit e3cf014 (tag
`v1.0.1`), which stays as it was; it was not rebuilt for release 1.1.

Release 1.1 changed the RTL of all three levels for the clock gates, and the
layout flow: the partition outlines are held at their size at RTL freeze,
the floorplan fixes each SRAM's gate beside the macro's clock pin, register
gates move to their registers after global placement, every gate takes the
LVT cell (the tile's SRAM gates the x4 one), and the final stage swaps cells
to LVT on the paths that come within 10 ps of missing setup. The late change is the patch set in `eco/`, applied
by make to a copy in `build/eco/src` and carried to the new tile by the same
ECO scripts, with one more round of repair after the ECO's route
(`runs/2026-12-23_eco_1.1.rst`).

Open items:

- Ten mutants of the sign-off runs survive (two in the tile, two in the
  merge, six more at the top), above every mutation limit. None changes what
  the ports show under the interface protocol. In the tile, a read-port
  valid bit's reset value and a window lane's reset only touch state that is
  flushed before use. In the merge, one FIFO entry clocked on the falling
  edge still loads stable data in zero-delay simulation (static timing would
  reject it), and a term of the event queue is reached only by a third
  pending event, which the protocol excludes; `make bench` binds a check
  that no such event occurs, and it never fires. At the top, two reset
  values are overwritten before use, a second configuration commit loads
  the core copies one cycle earlier, the tile's own 256th-hit test is
  redundant with the top's, a sorted bank's write enable stuck at 1 rewrites
  the same word at the same address, and the output word's clock gate opens
  on more cycles and reloads the same word. The last two are new in 1.1.
- Macro timing and power rest on the SRAMs' typical-only views, derated by
  10%, and on the specification's fixed SRAM power, so those figures are
  estimates.
- The worst-path and clock-figure scripts use the layout tool's timer, which
  reads clock arrivals later than the sign-off does; the sign-off's own
  figures are the ones given below.

## Targets and results

Each target of the statement of work is listed with its measured result,
for the frozen database and, where the late change moves it, for the ECO.
Every figure comes from the clean `make signoff` run of release 1.1
(commit 9ab9068): the sign-off reports, the stage reports and the
project's checks of that run. Power is that of the specification's window,
the workload run's eight back-to-back events.

| Target | Limit | Frozen | ECO | Source |
|---|---|---|---|---|
| core clock, setup at SS with OCV | 892.857 ps (1.12 GHz) | tile +10.2 ps, merge +10.3 ps, top +64.3 ps, flat +9.8 ps | tile +7.7 ps, top +64.3 ps, flat +11.4 ps | sign-off `slack`; `make flat-timing` |
| hold at SS and FF | 8 ps uncertainty | tile +7.4 ps, merge +8.1 ps, top +10.4 ps, flat +8.6 ps | tile +8.1 ps, top +10.4 ps, flat +8.6 ps | sign-off `slack`; `make flat-timing` |
| clock gates | gating checks at SS in func, open in shift | 63 gates a tile (5 for the SRAMs), 28 in the merge, 17 in the top, timed by sign-off in both modes; scan shift passes through every chain | same | sign-off `slack`; `make scan-shift`; `checks/floorplan_targets.tcl` |
| encoder paths into the result banks | met | +193.9 ps | +11.4 ps | ECO stage report |
| ring clock and scan shift | 20 ns and 10 ns | met in every mode and corner | met | sign-off `slack` |
| I/O budgets | 400 ps in, 450 ps out, 9 ns ring | constrained as stated | same | sign-off `sdc` |
| outline | die area goals, 2.5:1 | top 78,936 um2 (at most 78,940), tile 14,086 (14,090), merge 6,020 (6,025); 444.3 x 177.7 um, aspect goal 2.5009 | unchanged, LEF and top DEF byte-identical | sign-off `goals`; `checks/floorplan_targets.tcl` |
| starting utilization | tile 53%, merge 50% | outlines held at their RTL-freeze size, which these gave | unchanged | `flow/floorplan.tcl` |
| channels between partitions | at most 12 um | 6.48 to 6.74 um | unchanged | `checks/floorplan_targets.tcl` |
| pins | frozen order north, ring and scan west | 181 stream pins in order on the north edge, ring and scan pins on the west edge | unchanged | `checks/floorplan_targets.tcl`; sign-off `frozen` |
| routing layers | partitions M1-M6, top M7, M8/M9 power | held | held | sign-off `routing` |
| SLVT share | at most 25% | tile 4.8%, merge 6.4%, top 4.0% | tile 4.8% | stage reports of the final layouts |
| static IR drop per rail | 1% per partition, 2% top, 3% in all | worse rail: tile 0.44%, merge 0.20%, top 0.64%, sum 1.08% | tile 0.40%, sum 1.04% | sign-off `ir`; `checks/ir_sum.py` |
| power in the window at TT | top at most 179 mW | top 139.13 mW (1.0.1: 210.54); tile 33.50, merge 2.93, top's own 2.18 | tile 33.55 mW, top 139.31 mW | sign-off `power` |
| result read latency | at most 6 cycles | 4 cycles | 4 cycles | `tb/unit/lsh_read_latency_tb.sv` |
| throughput | cycles per event - 3072/LANES at most 32 | 1,024 cycles at 3 lanes, overhead 0 | same | testbench `workload` run |
| scan chains | about 1,500 flops each | 23 chains, 441 to 1,427 flops | same | `make scan-shift` |
| size | about 125,000 cells, 20 SRAMs | 119,265 function cells at synthesis (tile 24,449, merge 15,027, top 6,442), 20 SRAMs | tile 24,654 | sign-off `size` |
| spare cells | 1 to 2% of the tile | 416 per tile, 286 in the strip beside the result banks | 18 used by the ECO (all in the strip), 398 free: 268 in the strip, 130 over the logic | `checks/floorplan_targets.tcl`; `make spare-inventory` |

The power in the window is given by group in the following table, summed
over the four tiles, the merge and the top by `checks/power_breakdown.py`
(records `runs/2026-12-23_power_1.0.1.csv` and `runs/2026-12-24_power_1.1.csv`).

| Group | 1.0.1 (mW) | 1.1 (mW) |
|---|---|---|
| SRAM clock pins | 60.57 | 16.56 |
| SRAMs' fixed estimate | 74.00 | 74.00 |
| flops | 43.11 | 19.04 |
| clock gates | 0.00 | 0.34 |
| clock tree | 14.62 | 9.04 |
| combinational | 15.52 | 17.46 |
| leakage | 2.72 | 2.71 |
| total | 210.54 | 139.13 |

The ECO added 677 cells to each tile (558 encoder gates, 116 input buffers
and 3 repair buffers), used 18 spares, removed the old encoder's 310 cells,
resized 5 start cells and moved no other cell (`runs/2026-12-23_eco_1.1.rst`).

## Running

The test command is `make ci`, which `.ci/run` calls. It runs the model test,
the sign-off command's lock, design, bench, coverage and mutant checks on
each level and its lock, design and bench checks on the two ECO
configurations, the tile through placement with the integration gate,
equivalence of the placed tile against the RTL, the early sign-off of every
level, and the project's own floorplan, scan, SLVT and ECO checks with their
tests on faulty inputs.

| Command | What it does |
|---|---|
| `make model-test` | reference model against its second formulation |
| `make bench` | every run of the top-level testbench, two-state, with the merge queue check bound in |
| `make bench-4state` | testbench runs in the four-state simulator |
| `make unit` | unit testbenches (window at 3, 4 and 6 lanes, tile, merge, ring, read latency) |
| `make synth` / `place` | synthesis and layout of each level through placement |
| `make eco-src`, `eco-bench` | the late change's patched sources in `build/eco/src` and their testbench runs |
| `make eco` | the ECO on the routed tile and the top with the changed tile, to GDS and views |
| `make signoff` | every level to GDS, the ECO, the spare inventory, all five sign-off runs, the project's checks on both databases |
| `make spare-inventory` | spare cells used and free by cell type and place, in the frozen and the changed tile |
| `make release` | every configuration against the sign-off's release bars, after `make signoff` |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC per mode of each level and database in `build/handoff/{frozen,eco}/` |
| `make worst-paths`, `clock-figures` | worst paths and clock figures of each level and flat |
| `make ci` | the checks of continuous integration |

The project needs the sign-off command `signoff` (its checks decide what is
signed off), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, KLayout, Verilator 5 and Python 3. The synthesis, layout,
simulation and equivalence tools and their versions are listed in
`tools/README.rst`; every command that names them is in `tools/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file, and the window's shared comparator |
| `sim/` | behavioural models of the SRAM macros and the clock-gate cell |
| `tb/` | top-level testbench and the merge queue check; `tb/unit/` unit testbenches |
| `model/` | reference model and the generator of the test cases |
| `tests/` | test cases (`cases/`) and the inputs of the project's own checks |
| `constraints/` | SDC per level, for the func and shift modes |
| `flow/` | layout stages, the spare cells, the ECO stages and hand-off views (OpenROAD commands), and their make rules |
| `eco/` | the late change's patches and the rules of its source copy |
| `checks/` | the project's own floorplan, scan, SLVT, timing, clock and IR checks |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records, sign-off excerpts and layout pictures |
| `tools/` | tool commands, synthesis script and tool versions |
