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
schedule, floorplan, clocking, power, budgets), `interface.rst` (ports,
protocols and registers), `design_review.rst` (the review table).

## Status

The frozen design is signed off: `make signoff` from a clean checkout of
commit 4003043 rebuilt every level to GDS, and the whole run of the sign-off
command gave SIGNOFF PASS at `lsh_tile`, `lsh_merge` and `lsh_builder`, with
every one of the project's own checks passing (excerpt in
`runs/2026-12-23_make_signoff.txt`). The RTL is frozen from commit b1dacdb
(section "RTL freeze" of `runs/README.rst`). The late change to the distance code (an ECO on the
signed-off tile) has not been started, so the hand-off's second database and
the ECO's timing before and after are still open.

| Level | Whole sign-off run | Open items |
|---|---|---|
| `lsh_tile` | SIGNOFF PASS | none |
| `lsh_merge` | SIGNOFF PASS | none |
| `lsh_builder` | SIGNOFF PASS | none |

The figures below come from the whole sign-off runs and the project's own
checks on the build of commit e3ddf40 (the freeze's RTL and flow; the top's
run was repeated after the testbench fix of commit f6c009a). The clean
`make signoff` of commit 4003043 gave the same slack, power and drop figures
within the 2% of `runs/signoff.csv`.

Open items besides the late change:

- Two mutants survive the testbench: in the merge's event queue a term that
  only a third pending event reaches, which the protocol excludes, and in the
  top's adjacency output a queue bound that no stall tried so far reaches.
- The comparator function of the window search is repeated in four files.

## Targets and results

Each target of the statement of work is listed with its measured result.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock, setup at SS with OCV | 892.857 ps (1.12 GHz) | tile +5.7 ps, merge +30.1 ps, top +76.9 ps, flat +30.1 ps | sign-off `slack`; `make flat-timing` |
| hold at SS and FF | 8 ps uncertainty | tile +3.1 ps, merge +9.5 ps, top +12.0 ps, flat +9.5 ps | sign-off `slack`; `make flat-timing` |
| ring clock and scan shift | 20 ns and 10 ns | met in every mode and corner | sign-off `slack` |
| I/O budgets | 400 ps in, 450 ps out, 9 ns ring | constrained as stated | sign-off `sdc` |
| outline | 2.5:1 | 444.3 x 177.7 um, 2.501:1 | `checks/floorplan_targets.tcl` |
| starting utilization | tile 53%, merge 50% | 53.0% and 50.0% at the floorplan | `checks/floorplan_targets.tcl` |
| channels between partitions | at most 12 um | 6.48 to 6.74 um | `checks/floorplan_targets.tcl` |
| pins | frozen order north, ring and scan west | 181 stream pins in order on the north edge, ring and scan pins on the west edge | `checks/floorplan_targets.tcl` |
| routing layers | partitions M1-M6, top M7, M8/M9 power | held | sign-off `routing` |
| SLVT share | at most 25% | tile 3.9%, merge 4.4%, top 5.0% | `checks/slvt_share.tcl` |
| static IR drop per rail | 1% per partition, 2% top, 3% in all | tile 0.43%, merge 0.41%, top 0.89%, top plus tile 1.32% | sign-off `ir`; `checks/ir_sum.py` |
| result read latency | at most 6 cycles | 4 cycles | `tb/unit/lsh_read_latency_tb.sv` |
| throughput | cycles per event - 3072/LANES at most 32 | 1,024 cycles at 3 lanes, overhead 0 | testbench `workload` run |
| scan chains | about 1,500 flops each | 23 chains, 441 to 1,427 flops | `checks/scan_shift.py` |
| size | about 125,000 cells, 20 SRAMs | 133,869 cells at synthesis (tile 26,772, merge 18,943, top 7,838), 20 SRAMs | sign-off `size` |

Macro timing and power rest on the SRAMs' typical-only views, derated by
10%, so those figures are estimates.

## Running

The test command is `make ci`, which `.ci/run` calls. It runs the model test,
the sign-off command's lock, design and bench checks on each level, the tile
through placement with the integration gate, equivalence of the placed tile
against the RTL, the early sign-off of every level, and the project's own
floorplan, scan and SLVT checks with their tests on faulty inputs.

| Command | What it does |
|---|---|
| `make model-test` | reference model against its second formulation |
| `make bench` | every run of the top-level testbench, two-state |
| `make bench-4state` | testbench runs in the four-state simulator |
| `make unit` | unit testbenches (window at 3, 4 and 6 lanes, tile, merge, ring) |
| `make synth` / `place` | synthesis and layout of each level through placement |
| `make signoff` | every level to GDS, each level's whole sign-off run, the project's checks |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC of each level in `build/handoff/` |
| `make ci` | the checks of continuous integration |

The project needs the sign-off command `signoff` (its checks decide what is
signed off), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, KLayout, Verilator 5 and Python 3. The synthesis, layout,
simulation and equivalence tools and their versions are listed in
`tools/README.rst`; every command that names them is in `tools/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `sim/` | behavioural models of the SRAM macros and the clock-gate cell |
| `tb/` | top-level testbench; `tb/unit/` unit testbenches |
| `model/` | reference model and the generator of the test cases |
| `tests/` | test cases (`cases/`) and the inputs of the project's own checks |
| `constraints/` | SDC per level, for the func and shift modes |
| `flow/` | layout stages (OpenROAD commands) and their make rules |
| `checks/` | the project's own floorplan, scan and SLVT checks |
| `designs/`, `signoff/` | design descriptions and sign-off configurations per level |
| `runs/` | run table, run records and layout pictures |
| `tools/` | tool commands, synthesis script and tool versions |
