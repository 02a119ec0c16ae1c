==============================
1.2 GHz grade (release 1.4)
==============================

1. Run
======

The 1.2 GHz grade (Chital-LSH Specification, section "1.2 GHz grade") was
built by ``make g1200``: the four patch sets of ``eco/``, ``eco/metal/``,
``eco/l4/`` and ``eco/g1200/`` applied to a copy of the sources, the tile and
the merge synthesized from that copy for 833.33 ps and laid out anew by the
flow's stages in their frozen frames, each taking its signal pins from its
frozen final DEF, and the frozen top read with the grade's views of both
partitions (``flow/eco_top.tcl``), 8 threads. Every stage ran in
``build/g1200/run``, whose constraints are the copy's. The figures come from
the stage reports (``build/g1200/*/reports``), the stage figures
(``make g1200-stage-figures``), the whole sign-off runs of
``lsh_tile_1200``, ``lsh_merge_1200`` and ``lsh_builder_1200`` with
``--record``, ``make g1200-flat-timing`` and timing sessions of the layout
tool by class, all on the development build of commit 9765716. The clean
``make signoff`` of the release repeats them (``runs/README.rst``, section
"Release 1.4").

2. RTL
======

No RTL changed. The fourth patch set changes the first clock's period in
the three design files (0.83333 ns), the functional period of the three SDC
files (833.33 ps), the partitions' outside budget (610 ps) and the top's
bound on the resets' wire (``$core_period``). The prefix sum keeps four
cycles, no register was added and the credit loop keeps 16 credits, so the
schedule, the read latency of 4 cycles and the 768 cycles per event of the
derivative hold; every sign-off run's workload gives 768 cycles per event.

Synthesized for 833.33 ps, the tile has 27,150 cells with its macros (6,130
registers, 7,318.2 um2), against 27,078 (7,315.2 um2) for the derivative at
892.857 ps, and the merge 15,148 (5,108 registers, 2,463.7 um2) against
15,027 (2,452.0 um2). Both synthesis estimates are met by 1 ps, the tile's
on the window's insertion loop and the merge's in the sort network.

3. Timing by class
==================

The worst setup slack at SS of each class is given in the following table,
from timing sessions with the grade's constraints: the derivative's final
tile (``build/l4``) and the frozen merge at the new period, then the grade's
placement and final layout. The top is the frozen top's layout with the
grade's views.

========================================  ==========  ==========  ==========
Class                                     Derivative  Grade,      Grade,
                                          at 833 ps   placed      final
========================================  ==========  ==========  ==========
tile, bucket counters into prefix         -44.1 ps    +71.7 ps    +22.1 ps
tile, prefix group into prefix            -39.3 ps    +45.0 ps    +26.4 ps
tile, prefix into bucket counters         -24.0 ps    +62.2 ps    +54.5 ps
tile, window entries (insertion loop)     -18.4 ps    +75.1 ps    +77.8 ps
tile, window sorted group                 -6.5 ps     +74.4 ps    +53.8 ps
tile, window lanes                        +33.6 ps    +59.0 ps    +55.8 ps
tile, input ports                         +10.7 ps    +118.7 ps   +10.0 ps
tile, output ports                        +27.1 ps    +37.0 ps    +27.1 ps
merge, sort network                       +2.1 ps     +17.6 ps    +42.0 ps
merge, input ports                        +10.5 ps    +119.0 ps   +12.6 ps
merge, output ports                       +17.5 ps    +15.6 ps    +31.5 ps
top, ``adj_ready`` into output stage      none        none        +2.6 ps
flat, worst                               -44.1 ps    none        +22.1 ps
========================================  ==========  ==========  ==========

The derivative's layouts fail at the new period inside the tile only
(tile TNS -461.5 ps, flat -1,846.5 ps), and every failing class has its
registers in the tile's prefix sum or window. Its synthesis had mapped the
adders and comparators for 892.857 ps. The grade's synthesis for the new
period leaves no class below +17.6 ps at placement, so the closure needed
no RTL change and no manual fix. The flow's final stage swapped 72 tile
cells to LVT on paths below +10 ps and none in the merge.

The worst paths of each level, as the stage reports and the sign-off give
them, are the following:

* tile, +10.0 ps (sign-off +9.6 ps): ``cfg_proj[13]`` into
  ``cfg_proj_port[13]``, and ``rd_addr[4]`` and ``bc_data[30]`` into their
  port registers, each a port buffer and hold buffers behind 610 ps
  outside;
* merge, +12.6 ps (sign-off +11.4 ps): ``seq_event_valid`` into
  ``event_valid_q``, then ``rd_data[237]`` into ``read_data_q[237]`` at
  +20.3 ps;
* top, +2.6 ps (sign-off +4.7 ps): ``adj_ready`` through two hold buffers
  and the output stage's count adder into ``u_adj_output.count[2]``, then
  ``u_adj_output.head_changed`` at +7.5 ps;
* flat, +22.1 ps: ``u_tile3/u_table.group[1].bucket[0].count[1]`` into
  ``u_tile3/u_prefix.partial[31]``, the same in the other tiles.

Hold at FF is least in the merge: +7.0 ps from ``adj_data[0]`` into the
sort's first stage (sign-off +7.1 ps), the same path flat. The tile keeps
+11.0 ps (sign-off +10.7 ps) and the top +10.6 ps (sign-off +10.4 ps).

4. Stages
=========

The following table gives each partition's stages from
``make g1200-stage-figures``. Cells leave out taps, fillers and decaps, and
leakage is that of the standard cells at SS. Every stage is held to the
placed level's utilization limit (63.0% and 60.0%) and to 25% SLVT.

=========  ======  ======  ======  ============  ===========  =========
Level      Stage   Cells   SLVT    Leakage (uW)  Utilization  Setup
=========  ======  ======  ======  ============  ===========  =========
tile       place   29,807  7.13%   199.0         59.8%        +37.0 ps
tile       cts     31,613  6.75%   221.8         61.3%        +2.8 ps
tile       route   32,214  7.21%   258.5         61.7%        +2.3 ps
tile       final   32,214  7.21%   259.1         61.7%        +10.0 ps
merge      place   16,032  5.28%   86.8          52.7%        +15.6 ps
merge      cts     18,787  5.86%   161.0         57.6%        +15.0 ps
merge      route   19,309  5.55%   143.0         58.3%        +10.9 ps
merge      final   19,309  5.55%   143.0         58.3%        +12.6 ps
=========  ======  ======  ======  ============  ===========  =========

The derivative's tile, with the same script, ends at 31,843 cells, 6.48%
SLVT, 243.5 uW and 61.5%, and the frozen merge at 18,181 cells, 6.40%,
137.0 uW and 56.4%. The grade's tile thus costs 15.6 uW of leakage and 0.2
points of utilization, and the merge 6.0 uW and 1.9 points, most of it in
the merge's clock tree stage (hold buffers behind the new tree).

5. Power
========

The sign-off runs give the power in the workload window in the following
table, beside the estimate of the specification and the derivative's
figures. The breakdown by group and unit is ``runs/2026-12-25_power_1200.csv``
(``make g1200-power-breakdown``).

============  ==========  ========  ==========
Level         Derivative  Estimate  Grade
============  ==========  ========  ==========
tile          36.90 mW    39.5 mW   39.47 mW
merge         3.69 mW     3.95 mW   4.07 mW
top in total  153.76 mW   164.6 mW  164.59 mW
============  ==========  ========  ==========

The top keeps 14.4 mW below the goal of 179 mW. Of the 10.8 mW it gains, 5.4
mW are the SRAMs' scaled estimates and the rest comes with the faster clock.
The IR drop of the worse rail is 0.43% in the tile, 0.16% in the merge and
0.75% at the top, 1.079% (VDD) and 1.177% (VSS) summed (``make
g1200-ir-sum``).

6. Failed or unchecked
======================

Nothing failed at placement or after, and no layout was run twice. The
top's ``adj_ready`` path (+4.7 ps at sign-off) is judged only by the top's
own timing, since flat timing counts the top's port budgets from every
register's mean arrival and reads it 32.4 ps better (review finding 32).
The partitions' views carry no ``scan_in`` timing in ``shift`` mode, which
flat timing in that mode checks instead. The top's layout was not placed
or routed again: its DEF equals the frozen top's byte for byte
(``make g1200-top-layout-check``), and useful skew, register stations and
the fifth prefix cycle were not tried, since no class needed them. The
timing by class comes from sessions of the layout tool, which read within
0.4 ps (tile) and 1.2 ps (merge) of the sign-off's slack on the worst
paths.
