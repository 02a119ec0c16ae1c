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
with 20 SRAM macros, as a top with two hardened partition types, and in a
1.2 GHz grade of its four-lane derivative.

![Placed top level](runs/lsh_builder_layout.png)

![Four-lane tile](runs/lsh_tile_l4_layout.png)

![1.2 GHz tile](runs/lsh_tile_1200_layout.png)

The specification is in `doc/` (reStructuredText): `spec.rst` (function,
distance codes, schedule, floorplan, spare cells, clocking, power, budgets,
late change, distance cut, four-lane derivative, 1.2 GHz grade), `interface.rst` (ports, protocols and registers),
`design_review.rst` (the review table) and `integration.rst` (the
integration notes of the hand-off).

## Status

Release 1.4 is commit 9765716. It adds the 1.2 GHz grade of the four-lane
derivative: the same function (`LANES` = 4, the late change and the
distance cut) with `clk` at 1.2 GHz, 30 times the bunch-crossing clock, in
the same slot (`doc/spec.rst`, section "1.2 GHz grade"). A 256-hit event
still takes 768 cycles, now 640 ns. The grade's sources are the fourth
patch set `eco/g1200/`, applied after the derivative's to a copy in
`build/g1200/src`. It changes no RTL: it sets the period of the design
files and the SDC to 0.83333 ns and gives the partitions' ports 223 ps
inside and 610 ps outside. The tile and the merge are synthesized for the
new period and laid out anew by the flow's stages in their frozen frames,
with their pins taken from the frozen layouts, and the top takes their
views into its frozen layout, whose DEF stays byte-identical. Five
databases are built and handed off: the frozen design, the late change
(ECO), the fixed tile (`build/metal`), the four-lane derivative
(`build/l4`) and the 1.2 GHz grade (`build/g1200`).

`make signoff` from a clean checkout of the release commit rebuilt every
level to GDS, the late change, the metal fix, the four-lane derivative and
the grade, wrote the spare inventory of the five tiles, and ran the whole
sign-off of all thirteen configurations and every one of the project's
checks on the five databases, in 255 minutes with THREADS=8 on a
15-core machine (run times vary with the machine). `make release` ran
beside it in the same checkout, each top once its partitions' sign-off
runs had ended, since a top's release run reads their reports
(226 minutes). `make handoff` followed, writing 27 files for each of
the five databases (excerpt in `runs/2026-12-25_release_1.4.txt`). The
figures below come from that run. Nothing is pending. CI (`.ci/run`)
passed on the release commit in 20 minutes, beside the clean run's first sign-off runs.

| Configuration | `make signoff` | `make release` |
|---|---|---|
| `lsh_tile` | SIGNOFF PASS | SIGNOFF PASS |
| `lsh_merge` | SIGNOFF PASS | SIGNOFF PASS |
| `lsh_builder` | SIGNOFF PASS | SIGNOFF PASS |
| `lsh_tile_eco` | SIGNOFF PASS | SIGNOFF PASS |
| `lsh_builder_eco` | SIGNOFF PASS | SIGNOFF PASS |
| `lsh_tile_metal` | SIGNOFF PASS | SIGNOFF PASS |
| `lsh_builder_metal` | SIGNOFF PASS | SIGNOFF PASS |
| `lsh_tile_l4` | SIGNOFF PASS | SIGNOFF PASS |
| `lsh_merge_l4` | SIGNOFF PASS | SIGNOFF PASS |
| `lsh_builder_l4` | SIGNOFF PASS | SIGNOFF PASS |
| `lsh_tile_1200` | SIGNOFF PASS | SIGNOFF PASS |
| `lsh_merge_1200` | SIGNOFF PASS | SIGNOFF PASS |
| `lsh_builder_1200` | SIGNOFF PASS | SIGNOFF PASS |

The grade closed without an RTL change. Timed at the new period, the
derivative's own layouts miss by 44.1 ps in the tile's prefix sum and by
up to 24.0 ps in three more tile classes, all from a synthesis mapped for
892.857 ps; synthesized for 833.33 ps, the same RTL placed with at least
+15.6 ps in every class, and the final layouts keep +9.6 ps (tile),
+11.4 ps (merge) and +4.7 ps (top) at sign-off and +22.1 ps flat. The top
draws 164.59 mW against the 179 mW goal. The grade's record is
`runs/2026-12-25_1200.rst` (timing by class before and after, worst paths,
each stage's SLVT share, leakage and utilization, power), its power
breakdown `runs/2026-12-25_power_1200.csv`, and its plan was reviewed
before it was kept (`doc/design_review.rst`, section "1.2 GHz grade",
findings 9 to 13 and 32 to 39). The floorplan check's "macro pin edges"
now requires an east column macro to face west and a west column macro
east, and case `east_north` of `tests/checks` shows it failing on an east
macro turned to face north. Releases 1.3.1 (commit 9b4a9d7), 1.3 (commit
99e6273), 1.2 (commit 8480dd9), 1.1 (commit 9ab9068) and 1.0.1 (commit
e3cf014) stay as they were; their databases are rebuilt byte for byte.

Open items:

- The derivative's 6,130 flops stand on the tile's four frozen scan ports,
  so its chains hold 1,532 and 1,533 flops against the specification's
  "about 1,500", in the four-lane and the 1.2 GHz tiles alike. The
  project's scan checks take a bound of 1,533 for those tiles and 1,500
  elsewhere.
- The grade's top keeps +4.7 ps at sign-off on `adj_ready` into the output
  stage, behind the fixed 400 ps input delay. Flat timing counts the top's
  port budgets from every register's mean clock arrival, the tiles'
  included, and reads that path 32.4 ps better, so only the top's sign-off
  judges it (review finding 32); counting them from the top's own
  registers in the flat check is not done. The partitions' timing views
  carry no `scan_in` timing in `shift` mode, which flat timing in that mode
  checks instead. Hold at FF is thin in the grade's merge (+7.1 ps).
- Mutants: the derivative's and the grade's mutation runs each leave two
  survivors in the tile, two in the merge (`lsh_merge_l4`,
  `lsh_merge_1200`) and five at the top, each one of the release 1.2
  survivors below. Ten
  survive the release 1.2 runs (two in the tile, two in the merge, six at
  the top), above every mutation limit. None changes what the ports show
  under the interface protocol, and the sign-off's testbench sees only the
  ports and may not bind checks into the design. `make bench` binds
  protocol checks (`tb/*_check.sv`), and applied by hand five of the
  mutants trip them: a read port's valid bit reset to 1, a merge FIFO gate
  clocked on the falling edge, a sorted bank written outside the sort, the
  output word's gate opened on more cycles, and a configuration copy
  loaded before its value held. A sixth, the tile's redundant 256th-hit
  test, fails the tile's unit testbench. Four survive every bench: a
  capture request that never closes needs a status capture before a ring
  reset, which the locked top-level testbench never makes (its check is
  bound and ready); a window lane's busy bit without its reset takes the
  reset value of the stage before; the merge's read address reset value
  reaches no pin; and a term of the merge's event queue is reached only by
  a third pending event, which the protocol excludes.
- No scan flop sees the result banks' write data, so the cut's gates are
  covered by the functional runs and not by the scan test. No tester
  pattern for them is written, and in capture the read data registers
  behind the SRAMs can load an undefined macro word, which the test program
  must mask (review finding 24).
- In the fixed tile the strip has no free AO22 or NAND2 left. The
  derivative's revised mix leaves 44 AO22 and 66 NAND2 free in its strip.
- Macro timing and power rest on the SRAMs' typical-only views, derated by
  10%, and on the specification's fixed SRAM power, so those figures are
  estimates. At the derivative's rate the SRAMs are accessed a quarter more
  often; if their power followed the accesses, the top would keep only
  about 3.5 mW below the 179 mW goal (review, section "Four-lane
  derivative"). The grade's limits scale the estimates with the clock
  (4.29 and 2.68 mW), which leaves 14.4 mW; followed by the accesses as
  well, the SRAMs would take most of that.
- The clock-figure tables give late arrivals with the 5% derate, and the
  sign-off's clock latency is the midpoint of early and late. Read as the
  same figure, the two timers differ only by their extractions, by up to
  4.3 ps for `clk` and 11.3 ps for `ring_clk` at SS (integration notes,
  section "Timers").
- The specification's limits of a compact derivative (the four-lane
  design in a slot 10% smaller) stand in
  `signoff/lsh_{tile,merge,builder}_compact.limits.toml`. No configuration
  uses them yet: that derivative is neither laid out nor signed off.
- `duplicates` still lists the read-data assertion blocks repeated in four
  RTL modules and the entry-gate pattern of the top's two FIFOs (the RTL is
  frozen), the protocol checks' shared header and reset pattern, and the
  four-lane rules for views, GDS and the top in `flow/l4.mk`, shaped like
  those of the ECO and the fix, and the top's clocks and instance in the
  schedule, read latency and ring unit testbenches. The grade's
  `flow/frame_pins.tcl` repeats the frozen tile's pin parsing of
  `flow/lsh_tile.tcl`, which the released tiles' floorplans keep.

## Targets and results

Each target of the statement of work is listed with its measured result, for
the frozen database, for the late change (ECO), for the metal fix (Fixed),
for the four-lane derivative (Four-lane) and for its 1.2 GHz grade, where
they move it. Every figure comes from the clean `make signoff` run of
release 1.4 (commit 9765716): the sign-off reports, the stage reports and
the project's checks of that run. Power is that of the specification's
window, the workload run's eight back-to-back events (8,094 ns at 3 lanes,
6,255 ns at 4, 5,838 ns in the grade).

| Target | Limit | Frozen | ECO | Fixed | Four-lane | 1.2 GHz | Source |
|---|---|---|---|---|---|---|---|
| core clock, setup at SS with OCV | 892.857 ps (1.12 GHz) | tile +10.2 ps, merge +10.3 ps, top +64.3 ps, flat +9.8 ps | tile +7.7 ps, top +64.3 ps, flat +11.4 ps | tile +6.2 ps, top +64.3 ps, flat +8.1 ps | tile +10.0 ps, top +64.3 ps, flat +15.4 ps | 833.33 ps (1.2 GHz, grade's limit): tile +9.6 ps, merge +11.4 ps, top +4.7 ps, flat +22.1 ps | sign-off `slack`; `make flat-timing` |
| hold at SS and FF | 8 ps uncertainty | tile +7.4 ps, merge +8.1 ps, top +10.4 ps, flat +8.6 ps | tile +8.1 ps, top +10.4 ps, flat +8.6 ps | tile +7.1 ps, top +10.4 ps, flat +8.6 ps | tile +7.6 ps, top +10.4 ps, flat +8.6 ps | tile +10.7 ps, merge +7.1 ps, top +10.4 ps, flat +7.0 ps | sign-off `slack`; `make flat-timing` |
| clock gates | gating checks at SS in func, open in shift | 63 gates a tile (5 for the SRAMs), 28 in the merge, 17 in the top, timed by sign-off in both modes; scan shift passes through every chain | same | same | 65 gates a tile (5 for the SRAMs), merge and top unchanged; scan shift passes through every chain | 65 gates a tile, merge and top as four-lane; scan shift passes through every chain | sign-off `slack`; `make scan-shift`; `checks/floorplan_targets.tcl` |
| encoder paths into the result banks | met | +193.9 ps | +11.4 ps | unchanged | synthesized with the tile, within its sign-off slack | synthesized with the tile, within its sign-off slack | ECO stage report |
| write data into the result banks | met | +426.8 ps setup SS, +31.0 ps hold FF | same | +26.0 ps, +50.4 ps | within the tile's sign-off slack | within the tile's sign-off slack | fix stage report (layout timer) |
| ring clock and scan shift | 20 ns and 10 ns | met in every mode and corner | met | met | met | met | sign-off `slack` |
| I/O budgets | 400 ps in, 450 ps out, 9 ns ring | constrained as stated | same | same | same | same; partition ports 223 ps inside, 610 ps outside | sign-off `sdc` |
| outline | die area goals, 2.5:1 | top 78,936 um2 (at most 78,940), tile 14,086 (14,090), merge 6,020 (6,025); 444.3 x 177.7 um, aspect goal 2.5009 | unchanged, LEF and top DEF byte-identical | unchanged, LEF frame equal, top DEF byte-identical | unchanged; tile LEF frame equal, top DEF byte-identical | unchanged; tile and merge LEF frames equal, top DEF byte-identical | sign-off `goals`, `frozen`; `make metal-frame-check` |
| starting utilization | tile 53%, merge 50% | outlines held at their RTL-freeze size, which these gave | unchanged | unchanged | frozen outline; 61.5% after routing | frozen outlines; placed 59.4% (tile) and 52.0% (merge), final 61.7% and 58.3% | `flow/floorplan.tcl` |
| channels between partitions | at most 12 um | 6.48 to 6.74 um | unchanged | unchanged | unchanged | unchanged | `checks/floorplan_targets.tcl` |
| pins | frozen order north, ring and scan west | 181 stream pins in order on the north edge, ring and scan pins on the west edge | unchanged | unchanged | tile pins copied from the frozen tile's layout; unchanged | tile and merge pins copied from their frozen layouts; unchanged | `checks/floorplan_targets.tcl`; sign-off `frozen` |
| routing layers | partitions M1-M6, top M7, M8/M9 power | held | held | held; the fix's nets on M1 to M4 only, V4 and up unchanged | held | held | sign-off `routing`, `frozen` |
| SLVT share | at most 25% | tile 4.8%, merge 6.4%, top 4.0% | tile 4.8% | tile 4.7% | tile 6.6% | tile 7.2%, merge 5.6% (every stage checked) | stage reports of the final layouts |
| static IR drop per rail | 1% per partition, 2% top, 3% in all | worse rail: tile 0.44%, merge 0.20%, top 0.64%, sum 1.08% | tile 0.40%, sum 1.04% | tile 0.41%, top 0.64%, sum 1.04% | tile 0.54%, merge 0.21%, top 0.70%, sum 1.13% (VDD) and 1.24% (VSS) | tile 0.43%, merge 0.16%, top 0.75%, sum 1.08% (VDD) and 1.18% (VSS) | sign-off `ir`; `checks/ir_sum.py` |
| power in the window at TT | top at most 179 mW | top 139.13 mW (1.0.1: 210.54); tile 33.50, merge 2.93, top's own 2.18 | tile 33.55 mW, top 139.31 mW | tile 33.57 mW, top 139.41 mW | top 153.76 mW (goal 179 mW); tile 36.90, merge 3.69 (`lsh_merge_l4`, against 2.93 at 1,024 cycles), top's own 2.47 | top 164.59 mW (goal 179 mW); tile 39.47, merge 4.07, top's own 2.64 | sign-off `power` |
| result read latency | at most 6 cycles | 4 cycles | 4 cycles | 4 cycles | 4 cycles | 4 cycles | `tb/unit/lsh_read_latency_tb.sv` |
| throughput | cycles per event - 3072/LANES at most 32 | 1,024 cycles at 3 lanes, overhead 0 | same | same | 768 cycles at 4 lanes, overhead 0 (goal at most 800) | 768 cycles at 4 lanes, overhead 0 (goal at most 800), 640 ns an event | testbench `workload` run |
| scan chains | about 1,500 flops each | 23 chains, 441 to 1,427 flops | same | same | 23 chains, 441 to 1,533 flops | 23 chains, 441 to 1,533 flops | `make scan-shift` |
| size | about 125,000 cells, 20 SRAMs | 119,265 function cells at synthesis (tile 24,449, merge 15,027, top 6,442), 20 SRAMs | tile 24,654 | tile 24,752 at synthesis of the fixed RTL; the layout adds no cell | 129,761 function cells at synthesis (tile 27,073) | 130,141 function cells at synthesis (tile 27,140, merge 15,143) | sign-off `size` |
| spare cells | 1 to 2% of the tile | 416 per tile, 286 in the strip beside the result banks | 18 used by the ECO (all in the strip), 398 free: 268 in the strip, 130 over the logic | 138 more used (all in the strip), 260 free: 130 in the strip, 130 over the logic | 480 per tile in groups of 15, 330 in the strip, all free | 480 per tile in groups of 15, 330 in the strip, all free | `checks/floorplan_targets.tcl`; `make spare-inventory` |

The power in the window is given by group in the following table, summed
over the four tiles, the merge and the top by `checks/power_breakdown.py`
(records `runs/2026-12-23_power_1.0.1.csv`, `runs/2026-12-24_power_1.1.csv`
and, from the sign-off runs, `runs/2026-12-24_power_l4.csv` and
`runs/2026-12-25_power_1200.csv`). The derivative's shorter window raises
each tile from 33.57 to 36.90 mW, of which 1.22 mW is the SRAMs' clock pins,
1.00 mW combinational logic, 0.81 mW flops and 0.28 mW clock tree. The
1.2 GHz grade raises it to 39.47 mW, 1.34 mW of it the SRAMs' scaled
estimates; the grade's merge draws 4.07 mW with its own clock tree.

| Group | 1.0.1 (mW) | 1.1 (mW) | 1.3.1 four-lane (mW) | 1.4 grade (mW) |
|---|---|---|---|---|
| SRAM clock pins | 60.57 | 16.56 | 21.42 | 23.00 |
| SRAMs' fixed estimate | 74.00 | 74.00 | 74.00 | 79.36 |
| flops | 43.11 | 19.04 | 22.80 | 24.21 |
| clock gates | 0.00 | 0.34 | 0.40 | 0.42 |
| clock tree | 14.62 | 9.04 | 10.32 | 10.89 |
| combinational | 15.52 | 17.46 | 22.07 | 23.95 |
| leakage | 2.72 | 2.71 | 2.75 | 2.76 |
| total | 210.54 | 139.13 | 153.76 | 164.59 |

The ECO added 677 cells to each tile (558 encoder gates, 116 input buffers
and 3 repair buffers), used 18 spares, removed the old encoder's 310 cells,
resized 5 start cells and moved no other cell (`runs/2026-12-23_eco_1.1.rst`).
The metal fix then took 138 strip spares, cut 82 nets, joined 84, added 138
new nets between spares and routed 244 nets again, and added, removed,
moved or resized no cell (`runs/2026-12-24_metal_fix.rst`). It adds
0.10 mW to the builder in the window.

## Running

The test command is `make ci`, which `.ci/run` calls. It runs the model test,
then, four side by side, the sign-off command's lock, design, bench,
coverage and mutant checks on each level and its lock, design and bench
checks on the two ECO, the two fixed, the three four-lane and the three
1.2 GHz configurations, beside the tile through placement with the
integration gate, equivalence of the placed tile against the RTL, the early
sign-off of every level and of the grade's placed partitions, the
four-lane schedule bench, and the project's own floorplan, scan, SLVT, ECO
and fix checks with their tests on faulty inputs.

| Command | What it does |
|---|---|
| `make model-test` | reference model against its second formulation |
| `make bench` | every run of the top-level testbench, two-state, with the merge queue check and the protocol checks bound in |
| `make bench-4state` | testbench runs in the four-state simulator |
| `make unit` | unit testbenches (window at 3, 4 and 6 lanes, tile, merge, ring, read latency) |
| `make synth` / `place` | synthesis and layout of each level through placement |
| `make eco-src`, `eco-bench` | the late change's patched sources in `build/eco/src` and their testbench runs |
| `make eco` | the ECO on the routed tile and the top with the changed tile, to GDS and views |
| `make metal-src`, `metal-model-test`, `metal-bench`, `metal-unit` | the metal fix's doubly patched sources in `build/metal/src`, its model test and testbench runs |
| `make metal` | the metal-only fix on the changed tile and the top with the fixed tile, to GDS and views |
| `make l4-src`, `l4-model-test`, `l4-bench`, `l4-unit` | the four-lane derivative's sources in `build/l4/src`, its model test and testbench runs (`+lanes=4`) |
| `make l4` | the four-lane tile in the frozen frame and the top with its views, to GDS, views and pictures |
| `make l4-schedule`, `schedule-tests` | tile 0's schedule around a 1-hit event at four lanes, and that bench against a sort one cycle late |
| `make g1200-src`, `g1200-model-test`, `g1200-bench`, `g1200-unit` | the 1.2 GHz grade's sources and constraints in `build/g1200/src`, its model test and testbench runs (`+lanes=4 +period_ns=0.83333`) |
| `make g1200` | the grade's tile and merge in their frozen frames and the top with their views, to GDS, views and pictures |
| `make g1200-schedule`, `g1200-stage-figures`, `g1200-early` | the schedule bench at 0.83333 ns, the SLVT share, leakage and utilization of each stage against the limits, and the early sign-off of the grade's placed partitions |
| `make signoff` | every level to GDS, the ECO, the fix, the derivative, the grade, the spare inventory, all thirteen sign-off runs, the project's checks on the five databases |
| `make spare-inventory` | spare cells used and free by cell type and place, in the frozen, the changed, the fixed, the four-lane and the grade's tile |
| `make release` | every configuration (or those in `RELEASE_CONFIGS`) against the sign-off's release bars, after `make signoff` |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC per mode of each level and database in `build/handoff/{frozen,eco,metal,l4,g1200}/` |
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
| `tb/` | top-level testbench, the merge queue check and the protocol checks; `tb/unit/` unit testbenches |
| `model/` | reference model and the generator of the test cases |
| `tests/` | test cases (`cases/`) and the inputs of the project's own checks |
| `constraints/` | SDC per level, for the func and shift modes (the grade's are made by its patch) |
| `flow/` | layout stages, the spare cells, the ECO and metal fix stages, the four-lane tile's and the grade's rules and hand-off views (OpenROAD commands), and their make rules |
| `eco/` | the late change's patches, the metal fix's patches (`eco/metal/`), the four-lane derivative's patch (`eco/l4/`), the 1.2 GHz grade's patch (`eco/g1200/`) and the rules of their source copies |
| `checks/` | the project's own floorplan, scan, SLVT, timing, clock and IR checks |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records, sign-off excerpts and layout pictures |
| `tools/` | tool commands, synthesis script and tool versions |
