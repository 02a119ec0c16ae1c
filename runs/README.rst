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
==========  ========  ===========  ==========  ========  ========  ========  =====  ========  =============================
