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

==========  ========  ===========  ==========  ========  ========  ========  =====  ========  =============================
Commit      Level     Stage        WNS (ps)    TNS (ps)  Hold (ps) Overflow  DRC    Area um2  Record
==========  ========  ===========  ==========  ========  ========  ========  =====  ========  =============================
b5f2596     tile      synthesis    -87.9       -16,677   n/a       n/a       n/a    n/a       2026-12-22_lane_count
edbb3e9     tile      placement    +41.6       0         n/a       n/a       n/a    4,574     2026-12-22_first_placement
edbb3e9     merge     placement    +16.6       0         n/a       n/a       n/a    3,288     2026-12-22_first_placement
edbb3e9     top       placement    +84.2       0         n/a       n/a       n/a    1,747     2026-12-22_first_placement
8b9719b     tile      placement    +39.6       0         n/a       n/a       n/a    4,568     2026-12-22_first_placement
8b9719b     merge     placement    +12.3       0         n/a       n/a       n/a    3,288     2026-12-22_first_placement
8b9719b     top       placement    +168.8      0         n/a       n/a       n/a    1,747     2026-12-22_first_placement
69e3f46     tile      final        +9.5        0         +5.1      0         5      4,697     2026-12-23_first_full_pass
69e3f46     merge     final        +28.5       0         +9.9      0         0      3,387     2026-12-23_first_full_pass
69e3f46     top       final        -1.1        -1.1      +10.0     0         0      1,956     2026-12-23_first_full_pass
6f3de25     tile      final        +7.4        0         +3.6      0         0      4,661     2026-12-23_first_full_pass
6f3de25     merge     final        +28.5       0         +9.9      0         0      3,387     2026-12-23_first_full_pass
6f3de25     top       final        +40.3       0         +12.7     0         0      1,973     2026-12-23_first_full_pass
3a61116     top       final        +102.9      0         +14.1     0         0      1,979     2026-12-23_top_grid
==========  ========  ===========  ==========  ========  ========  ========  =====  ========  =============================

RTL freeze
==========

The RTL is frozen from commit b1dacdb on. Every later change to
``rtl/`` needs a reason from a sign-off report, a review finding or a failing
test, and is made on a copy as a patch where it belongs to the late change.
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
