====
Runs
====

Every layout run that decided something is listed in the following table,
newest last. Setup figures are the worst slack (WNS) and total negative
slack (TNS) at SS in func mode, hold is the worst hold slack at FF, and
overflow counts global-route gcells short of tracks. Placement runs have
ideal clocks. Figures are the flow's own reports (``build/LEVEL/reports``)
unless the sign-off command is named. Area is standard-cell area without
macros.

==========  =========  ===========  ==========  ========  =========  ========  =====  ========  =============================
Commit      Level      Stage        WNS (ps)    TNS (ps)  Hold (ps)  Overflow  DRC    Area um2  Record
==========  =========  ===========  ==========  ========  =========  ========  =====  ========  =============================
b5f2596     tile       synthesis    -87.9       -16,677   n/a        n/a       n/a    n/a       2026-12-22_lane_count
edbb3e9     tile       placement    +41.6       0         n/a        n/a       n/a    4,574     2026-12-22_first_placement
edbb3e9     merge      placement    +16.6       0         n/a        n/a       n/a    3,288     2026-12-22_first_placement
edbb3e9     top        placement    +84.2       0         n/a        n/a       n/a    1,747     2026-12-22_first_placement
8b9719b     tile       placement    +39.6       0         n/a        n/a       n/a    4,568     2026-12-22_first_placement
8b9719b     merge      placement    +12.3       0         n/a        n/a       n/a    3,288     2026-12-22_first_placement
8b9719b     top        placement    +168.8      0         n/a        n/a       n/a    1,747     2026-12-22_first_placement
69e3f46     tile       final        +9.5        0         +5.1       0         5      4,697     2026-12-23_first_full_pass
69e3f46     merge      final        +28.5       0         +9.9       0         0      3,387     2026-12-23_first_full_pass
69e3f46     top        final        -1.1        -1.1      +10.0      0         0      1,956     2026-12-23_first_full_pass
6f3de25     tile       final        +7.4        0         +3.6       0         0      4,661     2026-12-23_first_full_pass
6f3de25     merge      final        +28.5       0         +9.9       0         0      3,387     2026-12-23_first_full_pass
6f3de25     top        final        +40.3       0         +12.7      0         0      1,973     2026-12-23_first_full_pass
3a61116     top        final        +102.9      0         +14.1      0         0      1,979     2026-12-23_top_grid
a4d7ced     tile       final        +12.3       0         +1.0       0         0      4,671     2026-12-23_spare_cells
a4d7ced     top        final        +106.9      0         +14.5      0         0      1,997     2026-12-23_spare_cells
823cb8e     tile ECO   ECO          +9.7        0         +2.5       n/a       0      4,706     2026-12-23_eco
823cb8e     top ECO    ECO          +106.9      0         +14.5      n/a       0      1,997     2026-12-23_eco
12dbcce     tile       final        -4.8        -5.2      +6.2       0         0      n/a       section Release 1.1
253bb0a     tile       final        +5.2        0         +5.9       0         0      4,676     section Release 1.1
317401c     tile       final        +10.0       0         +7.9       0         0      4,642     section Release 1.1
317401c     merge      final        +10.1       0         +8.6       0         0      3,121     section Release 1.1
317401c     top        final        +34.0       0         +9.6       0         0      1,823     section Release 1.1
317401c     tile ECO   ECO          +8.1        0         +6.7       n/a       0      4,679     2026-12-23_eco_1.1
9ab9068     tile       final        +9.8        0         +5.7       0         0      4,637     section Release 1.1
9ab9068     merge      final        +10.1       0         +8.6       0         0      3,121     section Release 1.1
9ab9068     top        final        +62.2       0         +10.6      0         0      1,794     section Release 1.1
9ab9068     tile ECO   ECO          +6.3        0         +6.0       n/a       0      4,673     2026-12-23_eco_1.1
5c03198     tile fix   metal fix    +6.3        0         +6.1       n/a       0      4,684     2026-12-24_metal_fix
069a3fe     tile fix   metal fix    +6.3        0         +6.1       n/a       0      4,686     2026-12-24_metal_fix
15f7d99     tile l4    synthesis    -36.5       -4,574    n/a        n/a       n/a    n/a       2026-12-24_four_lanes
15f7d99     tile l4    placement    +32.9       0         n/a        n/a       n/a    4,808     2026-12-24_four_lanes
15f7d99     tile l4    final        +10.2       0         +5.6       0         0      5,054     2026-12-24_four_lanes
15f7d99     top l4     views        +62.2       0         +10.6      n/a       0      1,794     2026-12-24_four_lanes
9765716     tile 1.2   placement    +37.0       0         n/a        n/a       n/a    4,820     2026-12-25_1200
9765716     tile 1.2   final        +10.0       0         +11.0      0         0      5,077     2026-12-25_1200
9765716     merge 1.2  placement    +15.6       0         n/a        n/a       n/a    2,913     2026-12-25_1200
9765716     merge 1.2  final        +12.6       0         +7.0       0         0      3,225     2026-12-25_1200
9765716     top 1.2    views        +2.6        0         +10.6      n/a       0      1,794     2026-12-25_1200
==========  =========  ===========  ==========  ========  =========  ========  =====  ========  =============================

RTL freeze
==========

The RTL is frozen from commit b1dacdb on. Every later change to
``rtl/`` needs a reason from a sign-off report, a review finding or a failing
test, and is made on a copy as a patch where it belongs to the late change.
Since then only commit 36d6357 changed the text of ``rtl/``: it moved the
window's comparator function into one included file, and synthesis gives
byte-identical netlists of all three levels before and after.
The outlines that the frozen RTL gives at the specification's starting
utilization (53% in the tile, 50% in the merge) and 2.5:1 are listed in the
following table. They are measured on the final layouts.

=====================  ====================  ==========  ====================  ==========
Level                  Die (um)              Die (um2)   Core (um)             Core (um2)
=====================  ====================  ==========  ====================  ==========
``lsh_builder``        444.312 x 177.660     78,937      442.152 x 175.500     77,598
``lsh_tile`` (each)    91.368 x 154.170      14,086      89.208 x 152.010      13,561
``lsh_merge``          39.048 x 154.170      6,020       36.882 x 152.010      5,606
=====================  ====================  ==========  ====================  ==========

The tile holds 3,184 um2 of SRAM macros and the channels between partitions
are 6.48 to 6.74 um wide.

Sign-off at freeze
==================

Whole runs of the sign-off command on the build of commit e3ddf40 (the RTL
and flow of the freeze) gave the following verdicts, partitions first. The
top's first run failed gatesim from one random start, where the testbench
judged the adjacency stream before any reset had acted; the run was
repeated on the same layout after the testbench fix of commit f6c009a.

===============  ===================  ==========  ==========  ========  =========
Level            Verdict              Setup (ps)  Hold (ps)   Power     IR drop
===============  ===================  ==========  ==========  ========  =========
``lsh_tile``     SIGNOFF PASS (27)    +5.7        +3.1        47.1 mW   0.43%
``lsh_merge``    SIGNOFF PASS (26)    +30.1       +9.5        9.7 mW    0.41%
``lsh_builder``  SIGNOFF PASS (29)    +76.9       +12.0       203.2 mW  0.89%
===============  ===================  ==========  ==========  ========  =========

The project's own checks passed on the same build: flat timing (func SS
setup +30.1 ps, FF hold +9.5 ps, worst crossing path +45.6 ps hold), scan
shift through all 23 chains, read latency 4 cycles, the four-state runs,
the floorplan, scan and SLVT checks of all three levels and the IR sum
(1.18% on VDD and 1.32% on VSS, top plus the worst partition).

``make signoff`` was then run in one piece from a clean checkout of commit
4003043: it rebuilt every level to GDS and gave SIGNOFF PASS at all three
levels (28, 27 and 30 checks, the record check now included) and passed
every one of the project's checks, in 28 minutes on 8 threads. The excerpt
is in ``2026-12-23_make_signoff.txt``.

Closure and late change
=======================

The frozen tile got its spare cells (``2026-12-23_spare_cells``), the late
change was taken as an ECO on it (``2026-12-23_eco``), and the worst paths
and clock figures of both databases were recorded
(``2026-12-23_worst_paths``). ``make signoff`` was then run in one piece from
a clean checkout of commit fe2c2db, followed by ``make handoff`` and
``make release``. Its verdicts are given in the following table, and the
excerpt is in ``2026-12-23_release.txt``.

===================  ================  ===================  ==========  =========  =========  =======
Configuration        make signoff      --release            Setup (ps)  Hold (ps)  Power      IR drop
===================  ================  ===================  ==========  =========  =========  =======
``lsh_tile``         PASS (29)         PASS                 +10.7       +2.6       47.13 mW   0.42%
``lsh_merge``        PASS (28)         PASS                 +30.1       +9.5       9.74 mW    0.41%
``lsh_builder``      OPEN (29 passed)  FAIL: goals          +112.1      +4.6       203.09 mW  0.89%
``lsh_tile_eco``     PASS (30)         PASS                 +8.3        +4.9       47.17 mW   0.42%
``lsh_builder_eco``  OPEN (29 passed)  FAIL: frozen, goals  +112.1      +4.6       203.23 mW  0.89%
===================  ================  ===================  ==========  =========  =========  =======

The top-level configurations stay open on two items of ``signoff/pending``.
The locked aspect-ratio goal names the figures ``width_um`` and
``height_um``, which the sign-off command does not measure, so it errors; the
die is 2.501:1 by the floorplan check. The frozen check of the ECO top stops
because its DEF equals the frozen top's byte for byte, which
``make eco-top-layout-check`` confirms. A release run allows no open item, so
both top-level configurations fail it on those items alone. Every project
check passed on both databases: flat timing (func SS setup +30.1 ps, FF hold
+9.9 ps, shift FF hold +5.9 ps), scan shift through all 23 chains, read
latency 4 cycles, the four-state runs, the IR sums (1.19% and 1.31% frozen,
1.19% and 1.31% with the ECO tile), the floorplan, scan, spare and SLVT
checks, the ECO's exception list, the ECO tile's LEF frame and the ECO top's
layout.


Release 1.0.1
=============

The specification's limits were corrected after release 1.0. The top's
aspect-ratio goal now divides ``die_width_um`` by ``die_height_um``, the
figures that the sign-off measures, and it binds the top with the changed
tile through its include. The top with the changed tile freezes nothing of
its own, since the late change lies inside the tile, whose frame, placement
and clock tree the changed tile's configuration freezes. The lock was copied
anew, the ECO top's ``[frozen]`` table was removed, and ``signoff/pending``
went with its three rows (commit 28b1c0a). The stage reports now count a
used spare as a function cell, and ``make spare-inventory`` counts the
spares used and free in both tiles (commit 09b0846).

A first clean ``make signoff``, of commit b9e4506, passed every check of
both tops but ``record``, since the new figure ``aspect_ratio`` was not yet
in ``signoff.csv``. ``signoff run --record`` of both tops on that build wrote
it (2.50091), and lsh_builder's cell area, power and wire length took that
run's values, which are release 1.0's; the old rows were recorded at the
sign-off at freeze and lay within 1% (commit e3cf014). Every project check
also passed on that build.

``make signoff`` was then run from a clean checkout of commit e3cf014, with THREADS=8 on a 15-core machine, and took 48 minutes;
``make release`` and ``make handoff`` followed in the same checkout. The
verdicts are given in the following table, and the excerpt is in
``2026-12-23_release_1.0.1.txt``.

===================  ============  ==========  ==========  =========  =========  =======
Configuration        make signoff  --release   Setup (ps)  Hold (ps)  Power      IR drop
===================  ============  ==========  ==========  =========  =========  =======
``lsh_tile``         PASS (29)     PASS        +10.7       +2.6       47.13 mW   0.42%
``lsh_merge``        PASS (28)     PASS        +30.1       +9.5       9.74 mW    0.41%
``lsh_builder``      PASS (30)     PASS        +112.1      +4.6       203.09 mW  0.89%
``lsh_tile_eco``     PASS (30)     PASS        +8.3        +4.9       47.17 mW   0.42%
``lsh_builder_eco``  PASS (30)     PASS        +112.1      +4.6       203.23 mW  0.89%
===================  ============  ==========  ==========  =========  =========  =======

The design and the layout scripts are those of release 1.0, but for the
stage reports' count of used spares, and every figure above equals release
1.0's. The final DEFs of all three levels and of the ECO tile and
top, and the ECO's change list, equal those of the development build, which
release 1.0's clean run had equalled, byte for byte. The aspect goal gives
2.5009 at both tops, and ``frozen`` is not applicable at both. The changed
tile's stage report now gives 30,145 cells (30,125 before), 396 free spares
and 20 used. Every project check passed on both databases, with the figures
of release 1.0: flat timing (func SS setup +30.1 ps, FF hold +9.9 ps, shift
FF hold +5.9 ps), scan shift through all 23 chains, read latency 4 cycles,
the four-state runs, the IR sums (1.191% and 1.310% frozen, 1.193% and 1.311%
with the ECO tile), the floorplan, scan, spare and SLVT checks, the ECO's
exception list, the ECO tile's LEF frame and the ECO top's layout. The
layout pictures ``lsh_builder_layout.png``, ``lsh_tile_layout.png`` and
``lsh_merge_layout.png`` are this run's final pictures (``make
final-images``), scaled down.

Release 1.1
===========

The specification's limits now judge power and IR drop in the workload
run's traffic window, and set a goal of at most 179 mW at the top. Release
1.0.1 drew 210.54 mW there, of it 60.57 mW in the 20 SRAMs' clock pins and
43.11 mW in flops (``2026-12-23_power_1.0.1.csv``, written by
``checks/power_breakdown.py`` from ``signoff run --only power,ir`` at each
level). The changes attacked those lines in turn:

========================================  ============================================  ==================
Change                                    Line of the breakdown                         Result
========================================  ============================================  ==================
SRAM gates on ``ce_in`` (trial layout     tile SRAM clock pins, 15.14 mW                tile 48.82 to
of the tile, SRAM gates alone)                                                          38.10 mW
56 register gates in each tile            tile flops 8.24 mW, clock tree 2.74 mW        tile 33.22 mW
28 gates in the merge                     merge flops 7.07 mW, clock tree 2.32 mW       merge 10.17 to
                                                                                        2.93 mW
17 gates in the top                       top flops 3.09 mW, clock tree 1.35 mW         top's own 5.09 to
                                                                                        2.25 mW
========================================  ============================================  ==================

The results in the table are the whole sign-off runs of commit 317401c.
On the release layout, where the SRAM gates take the x4 cell, a tile draws
33.50 mW, the merge 2.93 mW and the top's own cells 2.18 mW, 139.13 mW in
all (``2026-12-24_power_1.1.csv``).

The goal was met at the first attempt, so no item is pending. The layout
and the checks needed six fixes on the way, each found in the reports:

- The wrapper names the RVT clock gate, and the tree is built of LVT
  buffers. With RVT gates the tile's port registers, on free branches, were
  clocked 27 ps before the gated registers' mean arrival at SS and 31 ps
  after it at FF, so the port input paths took three hold buffers and
  missed setup by 4.8 ps after route (commit 12dbcce). Every gate now takes
  the LVT cell, which gave +5.2 ps and 808 fewer cells on the same netlist.
- Those port paths then reached sign-off at -1.8 ps (10 endpoints), as the
  sign-off's timer reads up to 2.3 ps below the layout's. The final stage
  now swaps cells to LVT on every path within 10 ps of missing setup, and
  keeps a swap only where FF hold stays at 5 ps (31 cells in the tile, 34 in
  the merge, none in the top).
- The ECO on the new tile needed one round of repair after its route
  (``2026-12-23_eco_1.1``).
- Every level then passed its own sign-off, but flat timing failed hold by
  7.8 ps at FF and 11.2 ps at SS on the top's input ports. An ICGx1 drove
  each SRAM's 25 fF clock pin about 100 ps after the leaf buffers reach the
  registers, so the tile's timing view gave a largest insertion delay of
  339 ps against a smallest of 208 ps at SS, and the top's tree clocked the
  tiles' registers 95 ps before its own (at SS, 359 ps against 453 ps).
  The SRAM gates now take the x4 cell (commit 7897a05): the view gives 264
  and 201 ps, the tiles' registers come 38 ps before the top's, and flat
  timing passes (func SS setup +9.8 ps, FF hold +8.6 ps).
- The scan-shift check had no model of the LVT clock gate and stopped at
  every level; the RVT model renamed serves it (commit b2cfdf4). The x4
  SRAM gates then stopped it again at the tile and the top, and the same
  model, renamed once more, serves them (commit 9ab9068). The check's own
  fault test had switched off the tile's first gate, which is now an SRAM's
  gate that clocks no flop, so the faulty netlist passed; it now switches
  off the first gate that clocks scan flops.

Two RTL defects showed only in the sign-off. Entry arrays written from
several gated clocks stayed memories with several write clocks, which the
sign-off's mutant prover cannot model, so it tried no survivor at the top
and the top's mutants fell to 25 of 30; with one register per entry they
reached 27 of 30 (commit 6498bc0). The read-data checks fired from random
starts before reset had acted, which failed every gate-level run; they now
start at the first reset (commit ed0e013).

The sign-off figures were recorded with ``signoff run --record`` on a
development build of commit 7897a05, and the ECO tile's exception list was
written by ``make eco-except`` on the same build (commit 45a775f). ``make
signoff`` was then run from a clean checkout of commit 9ab9068, with THREADS=8 on a 15-core machine, and took 64 minutes;
``make release`` and ``make handoff`` followed in the same checkout. The
verdicts are given in the following table, and the excerpt is in
``2026-12-24_release_1.1.txt``.

===================  ============  ==========  ==========  =========  =========  =======
Configuration        make signoff  --release   Setup (ps)  Hold (ps)  Power      IR drop
===================  ============  ==========  ==========  =========  =========  =======
``lsh_tile``         PASS (29)     PASS        +10.2       +7.4       33.50 mW   0.44%
``lsh_merge``        PASS (28)     PASS        +10.3       +8.1       2.93 mW    0.20%
``lsh_builder``      PASS (30)     PASS        +64.3       +10.4      139.13 mW  0.64%
``lsh_tile_eco``     PASS (30)     PASS        +7.7        +8.1       33.55 mW   0.40%
``lsh_builder_eco``  PASS (30)     PASS        +64.3       +10.4      139.31 mW  0.64%
===================  ============  ==========  ==========  =========  =========  =======

The final DEFs of all three levels and of the ECO tile and top, the tile's
timing view at SS and the ECO's change list equal those of the development
build byte for byte. Every project check passed on both databases: flat
timing (func SS setup +9.8 ps, FF hold +8.6 ps; with the ECO tile +11.4 ps
and +8.6 ps), scan shift through all 23 chains, read latency 4 cycles, the
four-state runs, the IR sums (0.915% and 1.075% frozen, 0.884% and 1.039%
with the ECO tile), the floorplan, scan, spare and SLVT checks, the ECO's
exception list, the ECO tile's LEF frame and the ECO top's layout. The
breakdown after the change is ``2026-12-24_power_1.1.csv``, and the layout
pictures ``lsh_builder_layout.png``, ``lsh_tile_layout.png``,
``lsh_merge_layout.png`` and ``lsh_tile_eco_strip.png`` are this run's
final pictures, scaled down.

Release 1.2
===========

Release 1.2 adds the distance cut as a metal-only fix on the changed tile
of release 1.1 (run record ``2026-12-24_metal_fix.rst``). The frozen and ECO
layouts are those of release 1.1, and the clean build gave their final DEFs
byte for byte. The fix's sign-off figures were recorded with ``signoff run
--record`` on a development build of commit 4cffeee (commit 8480dd9).
``make signoff`` was then run from a clean checkout of commit 8480dd9, with THREADS=8 on a 15-core machine, and ``make release`` ran
beside it in the same checkout once the layouts stood; ``make handoff``
followed. The verdicts are given in the following table, and the excerpt is
in ``2026-12-24_release_1.2.txt``.

=====================  ============  ==========  ==========  =========  =========  =======
Configuration          make signoff  --release   Setup (ps)  Hold (ps)  Power      IR drop
=====================  ============  ==========  ==========  =========  =========  =======
``lsh_tile``           PASS (29)     PASS        +10.2       +7.4       33.50 mW   0.44%
``lsh_merge``          PASS (28)     PASS        +10.3       +8.1       2.93 mW    0.20%
``lsh_builder``        PASS (30)     PASS        +64.3       +10.4      139.13 mW  0.64%
``lsh_tile_eco``       PASS (30)     PASS        +7.7        +8.1       33.55 mW   0.40%
``lsh_builder_eco``    PASS (30)     PASS        +64.3       +10.4      139.31 mW  0.64%
``lsh_tile_metal``     PASS (30)     PASS        +6.2        +7.1       33.57 mW   0.41%
``lsh_builder_metal``  PASS (30)     PASS        +64.3       +10.4      139.41 mW  0.64%
=====================  ============  ==========  ==========  =========  =========  =======

``make signoff`` took 141 minutes and ``make release`` 125 beside it, and
``make handoff`` wrote 27 files for each of the three databases. Every
project check passed on the three databases: flat timing (func SS setup
+9.8, +11.4 and +8.1 ps, FF hold +8.6 ps in each), scan shift through all
23 chains, read latency, the four-state runs, the IR sums (0.915/1.075%,
0.884/1.039% and 0.887/1.043%), the floorplan, scan, spare and SLVT checks,
the ECO's exception list, both LEF frames and both top layouts. CI passed on
commit 8480dd9 in 800 s.

Release 1.3
===========

Release 1.3 adds the four-lane derivative of the round tile (run record
``2026-12-24_four_lanes.rst``). The frozen, ECO and fixed layouts are those
of release 1.2, and the clean build gave their final DEFs byte for byte, as
it gave the derivative's tile and top those of the development build. The
derivative's sign-off figures were recorded with ``signoff run --record`` on
a development build of commit 542713a (commit 99e6273). ``make signoff`` was
then run from a clean checkout of commit 99e6273, with THREADS=8 on a
15-core machine, and ``make release`` ran beside it in the same checkout
once the layouts stood; ``make handoff`` followed. The verdicts are given in
the following table, and the excerpt is in ``2026-12-24_release_1.3.txt``.
Power and IR of the two four-lane configurations come from the stand-in
runs, whose own checks are pending (``signoff/pending``).

=====================  =============  ==========  ==========  =========  ==========  =======
Configuration          make signoff   --release   Setup (ps)  Hold (ps)  Power       IR drop
=====================  =============  ==========  ==========  =========  ==========  =======
``lsh_tile``           PASS (29)      PASS        +10.2       +7.4       33.50 mW    0.44%
``lsh_merge``          PASS (28)      PASS        +10.3       +8.1       2.93 mW     0.20%
``lsh_builder``        PASS (30)      PASS        +64.3       +10.4      139.13 mW   0.64%
``lsh_tile_eco``       PASS (30)      PASS        +7.7        +8.1       33.55 mW    0.40%
``lsh_builder_eco``    PASS (30)      PASS        +64.3       +10.4      139.31 mW   0.64%
``lsh_tile_metal``     PASS (30)      PASS        +6.2        +7.1       33.57 mW    0.41%
``lsh_builder_metal``  PASS (30)      PASS        +64.3       +10.4      139.41 mW   0.64%
``lsh_tile_l4``        OPEN (28)      FAIL        +10.0       +7.6       36.90 mW *  0.54% *
``lsh_builder_l4``     OPEN (26)      FAIL        +64.3       +10.4      153.76 mW*  0.70% *
=====================  =============  ==========  ==========  =========  ==========  =======

Figures marked * come from the stand-in runs of the same ``make signoff``.
The two four-lane configurations are open on their pending items alone
(``power``, ``ir``, and at the top ``levels`` and the power goal), and the
release bars, which allow nothing open, fail them on the same items.

``make signoff`` took 207 minutes and ``make release`` 166 beside it,
and ``make handoff`` wrote 27 files for each of the four databases. Every
project check passed on the four databases: flat timing (func SS setup
+9.8, +11.4, +8.1 and +15.4 ps, FF hold +8.6 ps in each), scan shift through
all 23 chains, read latency, the four-state runs, the IR sums (0.915/1.075%,
0.884/1.039%, 0.887/1.043% and, from the stand-in runs, 1.129/1.241%), the
floorplan, scan, spare and SLVT checks of the frozen levels and the
derivative tile, the ECO's exception list, the three LEF frames and the
three top layouts, and the derivative's power breakdown. CI passed on commit
99e6273 in 14 minutes, beside the end of the project checks.


Release 1.3.1
=============

Release 1.3.1 signs the four-lane derivative off under its corrected
limits, which name the workload run ``test=workload,seed=1,lanes=4``, and
adds ``lsh_merge_l4``, the merge as built judged again on that workload. No
layout changes. The new figures (the power of ``lsh_tile_l4`` and
``lsh_builder_l4`` and every figure of ``lsh_merge_l4``) were recorded with
``signoff run --record`` on the development build of commit 6e2939d and
committed in 1658fd2. ``make signoff`` was then run from a clean checkout of
the release commit 9b4a9d7, with THREADS=8 on a 15-core machine. ``make
release`` ran beside it for the nine configurations other than
``lsh_builder_l4`` once the layouts stood, and for ``lsh_builder_l4`` once
its sign-off run had ended, beside the project checks, because that run
reads the sign-off reports of ``lsh_tile_l4`` and ``lsh_merge_l4``. ``make handoff`` followed. The
verdicts are given in the following table, and the excerpt is in
``2026-12-24_release_1.3.1.txt``.

=====================  =============  ==========  ==========  =========  ==========  =======
Configuration          make signoff   --release   Setup (ps)  Hold (ps)  Power       IR drop
=====================  =============  ==========  ==========  =========  ==========  =======
``lsh_tile``           PASS (29)      PASS        +10.2       +7.4       33.50 mW    0.44%
``lsh_merge``          PASS (28)      PASS        +10.3       +8.1       2.93 mW     0.20%
``lsh_builder``        PASS (30)      PASS        +64.3       +10.4      139.13 mW   0.63%
``lsh_tile_eco``       PASS (30)      PASS        +7.7        +8.1       33.55 mW    0.40%
``lsh_builder_eco``    PASS (30)      PASS        +64.3       +10.4      139.31 mW   0.64%
``lsh_tile_metal``     PASS (30)      PASS        +6.2        +7.1       33.57 mW    0.41%
``lsh_builder_metal``  PASS (30)      PASS        +64.3       +10.4      139.41 mW   0.64%
``lsh_tile_l4``        PASS (30)      PASS        +10.0       +7.6       36.90 mW    0.54%
``lsh_merge_l4``       PASS (29)      PASS        +10.3       +8.1       3.69 mW     0.21%
``lsh_builder_l4``     PASS (30)      PASS        +64.3       +10.4      153.76 mW   0.70%
=====================  =============  ==========  ==========  =========  ==========  =======

``make signoff`` took 204 minutes, ``make release`` 166 minutes beside it
for nine configurations and 17 for ``lsh_builder_l4``, and ``make handoff``
wrote 27 files for each of the four databases in 46 seconds. Nothing is
pending. Every project check passed on the four databases: flat timing
(func SS setup +9.8, +11.4, +8.1 and +15.4 ps, FF hold +8.6 ps in each),
scan shift through all 23 chains, read latency, the four-state runs, the IR
sums (0.915/1.075%, 0.884/1.039%, 0.887/1.043% and 1.129/1.241%, the last
from the four-lane sign-off reports), the floorplan, scan, spare, macro
column and SLVT checks of the frozen levels and the derivative tile, the
ECO's exception list, the three LEF frames and the three top layouts, the
derivative's power breakdown and the four-lane schedule bench (17 cycles
checked). The final DEFs of all nine layouts equal those of the development
build, and so those of release 1.3, byte for byte. The lsh_builder figure of
0.63% is the same 0.635% drop as before, given as 0.64% in earlier rows. CI
passed on commit 9b4a9d7 in 18 minutes, beside the clean run's layouts.

Release 1.4
===========

Release 1.4 adds the 1.2 GHz grade of the four-lane derivative: the tile
and the merge synthesized for 833.33 ps and laid out anew in their frozen
frames, and the frozen top with their views (``2026-12-25_1200.rst``). The
grade's figures were recorded with ``signoff run --record`` on the
development build and committed in 9765716, the release commit. ``make
signoff`` was then run from a clean checkout of 9765716, with THREADS=8 on
a 15-core machine, its sign-off runs taking every partition before the
tops. ``make release`` ran beside it once the layouts stood, one
configuration at a time in the same order, each top once its partitions'
sign-off runs had ended. ``make handoff`` followed. The verdicts are given
in the following table, and the excerpt is in ``2026-12-25_release_1.4.txt``.

======================  ==============  ===========  ===========  ==========  ===========  ========
Configuration           make signoff    --release    Setup (ps)   Hold (ps)   Power        IR drop
======================  ==============  ===========  ===========  ==========  ===========  ========
``lsh_tile``            PASS (29)       PASS         +10.2        +7.4        33.50 mW     0.44%
``lsh_merge``           PASS (28)       PASS         +10.3        +8.1        2.93 mW      0.20%
``lsh_builder``         PASS (30)       PASS         +64.3        +10.4       139.13 mW    0.63%
``lsh_tile_eco``        PASS (30)       PASS         +7.7         +8.1        33.55 mW     0.40%
``lsh_builder_eco``     PASS (30)       PASS         +64.3        +10.4       139.31 mW    0.64%
``lsh_tile_metal``      PASS (30)       PASS         +6.2         +7.1        33.57 mW     0.41%
``lsh_builder_metal``   PASS (30)       PASS         +64.3        +10.4       139.41 mW    0.64%
``lsh_tile_l4``         PASS (30)       PASS         +10.0        +7.6        36.90 mW     0.54%
``lsh_merge_l4``        PASS (29)       PASS         +10.3        +8.1        3.69 mW      0.21%
``lsh_builder_l4``      PASS (30)       PASS         +64.3        +10.4       153.76 mW    0.70%
``lsh_tile_1200``       PASS (30)       PASS         +9.6         +10.7       39.47 mW     0.43%
``lsh_merge_1200``      PASS (29)       PASS         +11.4        +7.1        4.07 mW      0.16%
``lsh_builder_1200``    PASS (31)       PASS         +4.7         +10.4       164.59 mW    0.75%
======================  ==============  ===========  ===========  ==========  ===========  ========

``make signoff`` took 255 minutes, ``make release`` 226 minutes beside it,
and ``make handoff`` wrote 27 files for each of the five databases in 49
seconds. Nothing is pending. Every project check passed on the five
databases: flat timing (func SS setup +9.8, +11.4, +8.1, +15.4 and
+22.1 ps, FF hold +8.6 ps in the first four and +7.0 ps in the grade), scan
shift through all 23 chains, read latency, the four-state runs, the IR sums
(0.915/1.075%, 0.884/1.039%, 0.887/1.043%, 1.129/1.241% and 1.079/1.177%),
the floorplan, scan, spare, macro column and SLVT checks of the frozen
levels, the derivative tile and the grade's tile and merge, the grade's
stage figures against their limits, the ECO's exception list, the LEF
frames, the four top layouts, both power breakdowns and the schedule bench
at both periods. The final DEFs of all twelve layouts equal those of the
development build byte for byte, and the nine of the released databases
equal those of release 1.3.1. CI passed on commit 9765716 in 20 minutes,
beside the clean run's first sign-off runs.
