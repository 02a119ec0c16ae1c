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

Release 1.0.1 is commit e3cf014 (tag `v1.0.1`). `make signoff` from a
clean checkout of it rebuilt every level to GDS, the late change's ECO
included, wrote the spare inventory of both tiles, and ran the whole
sign-off of all five configurations and every one of the project's checks on
both databases, in 48 minutes with THREADS=8 on a 15-core machine
(run times vary with the machine). `make release` and `make handoff` followed
in the same checkout (excerpt in `runs/2026-12-23_release_1.0.1.txt`). The
figures below come from that run. The commits after e3cf014 change only
documents, run records and pictures.

| Configuration | `make signoff` | `make release` |
|---|---|---|
| `lsh_tile` | SIGNOFF PASS (29 checks) | PASS |
| `lsh_merge` | SIGNOFF PASS (28 checks) | PASS |
| `lsh_builder` | SIGNOFF PASS (30 checks) | PASS |
| `lsh_tile_eco` | SIGNOFF PASS (30 checks) | PASS |
| `lsh_builder_eco` | SIGNOFF PASS (30 checks) | PASS |

Every level is signed off in both databases, and no item is pending (there is
no `signoff/pending`). The top's aspect-ratio goal gives 2.5009 (2.49 to 2.51) at
both tops. The top with the changed tile freezes nothing of its own, since
the change lies inside the tile, whose frame, placement and clock tree the
changed tile's configuration freezes; `make eco-top-layout-check` checks
that the top's layout (its DEF) equals the frozen top's byte for byte.

The RTL is frozen from commit b1dacdb. Since then its text changed only
where the window's comparator moved into one included file (commit 36d6357),
which leaves every level's netlist byte-identical. The late change is the
patch set in `eco/`, applied by make to a copy in `build/eco/src`.

Open items:

- Ten mutants of the sign-off runs survive (four in the tile, one in the
  merge, five more at the top), above every mutation limit. Nine change
  nothing that the ports show under the interface protocol: two only move
  the cycle in which `hit_ready` rises (the input skid's count), and seven
  change registers whose values are unused or flushed (a reset value
  overwritten before use, a read-data register loaded outside the merge's
  read cycles, a second commit that loads the core copies one cycle
  earlier, a redundant last-hit test). The tenth, in the merge's event
  queue, is reached only by a third pending event, which the protocol
  excludes; `make bench` binds a check into every run that no such event
  occurs, and it never fires.
- Macro timing and power rest on the SRAMs' typical-only views, derated by
  10%, so those figures are estimates.
- The worst-path and clock-figure scripts use the layout tool's timer, which
  reads clock arrivals 16 to 17 ps later than the sign-off does; the
  sign-off's own figures are the ones given below.

## Targets and results

Each target of the statement of work is listed with its measured result,
for the frozen database and, where the late change moves it, for the ECO.
Every figure comes from the clean `make signoff` run of release 1.0.1
(commit e3cf014): the sign-off reports, the stage reports and the project's
checks of that run.

| Target | Limit | Frozen | ECO | Source |
|---|---|---|---|---|
| core clock, setup at SS with OCV | 892.857 ps (1.12 GHz) | tile +10.7 ps, merge +30.1 ps, top +112.1 ps, flat +30.1 ps | tile +8.3 ps, top +112.1 ps, flat +30.1 ps | sign-off `slack`; `make flat-timing` |
| hold at SS and FF | 8 ps uncertainty | tile +2.6 ps, merge +9.5 ps, top +4.6 ps, flat +5.9 ps | tile +4.9 ps, top +4.6 ps, flat +5.9 ps | sign-off `slack`; `make flat-timing` |
| encoder paths into the result banks | met | +177.3 ps | +101.6 ps | ECO stage report |
| ring clock and scan shift | 20 ns and 10 ns | met in every mode and corner | met | sign-off `slack` |
| I/O budgets | 400 ps in, 450 ps out, 9 ns ring | constrained as stated | same | sign-off `sdc` |
| outline | die area goals, 2.5:1 | top 78,936 um2 (at most 78,940), tile 14,086 (14,090), merge 6,020 (6,025); 444.3 x 177.7 um, aspect goal 2.5009 | unchanged, LEF and top DEF byte-identical | sign-off `goals`; `checks/floorplan_targets.tcl` |
| starting utilization | tile 53%, merge 50% | 53.0% and 50.0% at the floorplan | unchanged | `checks/floorplan_targets.tcl` |
| channels between partitions | at most 12 um | 6.48 to 6.74 um | unchanged | `checks/floorplan_targets.tcl` |
| pins | frozen order north, ring and scan west | 181 stream pins in order on the north edge, ring and scan pins on the west edge | unchanged | `checks/floorplan_targets.tcl`; sign-off `frozen` |
| routing layers | partitions M1-M6, top M7, M8/M9 power | held | held | sign-off `routing` |
| SLVT share | at most 25% | tile 5.8%, merge 4.4%, top 4.6% | tile 6.2% | stage reports of the final layouts |
| static IR drop per rail | 1% per partition, 2% top, 3% in all | tile 0.42%, merge 0.41%, top 0.89%, top plus tile 1.31% | tile 0.42%, top 0.89%, sum 1.31% | sign-off `ir`; `checks/ir_sum.py` |
| power at TT | none | tile 47.13 mW, merge 9.74 mW, top 203.09 mW | tile 47.17 mW, top 203.23 mW | sign-off `power` |
| result read latency | at most 6 cycles | 4 cycles | 4 cycles | `tb/unit/lsh_read_latency_tb.sv` |
| throughput | cycles per event - 3072/LANES at most 32 | 1,024 cycles at 3 lanes, overhead 0 | same | testbench `workload` run |
| scan chains | about 1,500 flops each | 23 chains, 441 to 1,427 flops | same | `checks/scan_shift.py` |
| size | about 125,000 cells, 20 SRAMs | 133,869 function cells at synthesis (tile 26,772, merge 18,943, top 7,838), 20 SRAMs | tile 27,064 | sign-off `size` |
| spare cells | 1 to 2% of the tile | 416 per tile (1.4%), 286 in the strip beside the result banks | 20 used by the ECO (all in the strip), 396 free: 266 in the strip, 130 over the logic | `checks/floorplan_targets.tcl`; `make spare-inventory` |

The ECO added 682 cells to each tile (566 encoder gates and 116 input
buffers), used 20 spares, removed the old encoder's 329 cells and moved no
other cell (`runs/2026-12-23_eco.rst`).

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
