=======================================
Four-lane derivative tile (release 1.3)
=======================================

1. Run
======

The four-lane derivative (Chital-LSH Specification, section "Four-lane
derivative") was built by ``make l4``: the patch sets of ``eco/``,
``eco/metal/`` and ``eco/l4/`` applied to a copy of the sources, the tile
synthesized from that copy, laid out anew by the flow's stages in the frozen
tile's frame (``FRAME_DEF``, the frozen tile's final DEF) with the revised
spare mix, and the frozen top read with the derivative's views
(``flow/eco_top.tcl``), 8 threads. The figures come from the stage reports
(``build/l4/lsh_tile/reports``), from the whole sign-off runs of
``lsh_tile_l4`` and ``lsh_builder_l4``, from the stand-in power runs and
from ``make l4-flat-timing``, as noted with each table. They are those of
the development build of the release commit, which the clean
``make signoff`` of the release repeated (``runs/README.rst``, section
"Release 1.3").

2. Size
=======

The first synthesis of the derivative is compared in the following table
with the lane-count record (``2026-12-22_lane_count``, frozen RTL without the
late change) and with the fixed tile of release 1.2, all with the project's
synthesis script. Cells include the five macros, as in the record, and
slack is the synthesis estimate with ideal clocks and fan-out wires
(``synth_results.rpt``).

====================  =====  ======  =========  ==========  ===========
Synthesis             LANES  Cells   Registers  Area (um2)  Worst slack
====================  =====  ======  =========  ==========  ===========
lane-count record     3      25,480  4,803      6,868       -87.9 ps
lane-count record     4      27,404  5,101      7,132       -95.4 ps
fixed tile (1.2)      3      24,757  5,706      6,967.0     -52.7 ps
derivative            4      27,078  6,130      7,315.2     -36.5 ps
====================  =====  ======  =========  ==========  ===========

With its estimate of the layout, the synthesis log gives ``27078 cells,
6130 of them registers, area 7315.2; the clock of 893 ps is met with 1 ps
to spare``. The sign-off counts
27,073 function cells (``synth_cells``), 2,321 or 9.4% more than the fixed
tile and 12.8% over the statement of work's 24,000. The record's step from 3
to 4 lanes was 7.6%; the derivative's is larger because the register policy
of the freeze keeps every window register. The top then holds
4 x 27,073 + 15,027 (merge) + 6,442 (top) = 129,761 function cells at
synthesis, against 120,477 in release 1.2 and about 125,000 planned.

3. First placement
==================

The first placement in the frame gave the figures of the following table,
against the frozen tile's placement of release 1.2 (stage reports, ideal
clocks).

==================  ============  ==========
Figure              Frozen tile   Derivative
==================  ============  ==========
cells               28,742 final  29,215
cell area (um2)     4,636.5 final 4,808.1
utilization         56.5%         59.7%
setup WNS           +42.9 ps      +32.9 ps
setup TNS           0             0
spares              416           480
==================  ============  ==========

The 15 worst endpoints at placement are the read data and search-done
outputs, whose 670 ps outside budget leaves them 196 ps, and two prefix
sums (``u_prefix.partial[95]`` at +39.2 ps through a chain of eight full
adders). No window path is among them, so no long path needed a fix at its
cause before routing. The placement picture (``lsh_tile_l4_place.png``)
shows the logic in the frozen tile's pattern, with the strip beside the
result banks at 26.8% density against the rows' 49.7%, and the project's
floorplan check passed all 28 items on the placed database (``make
l4-floorplan-check``).

Global routing left no gcell edge short of tracks (the last pass reports 2
tracks of overflow on 2 edges and 0 edges short, as the frozen tile's last
pass reports 4), and detailed routing ended with 0 markers.

4. Worst paths
==============

After routing, the worst setup endpoints at SS are the port registers of
``cfg_proj``, ``bc_data`` and the read address, each held to its 670 ps
outside budget (``cfg_proj_port[39]`` +10.5 ps, ``u_read.read_valid``
+10.6 ps). The worst hold paths at FF run from ``cfg_proj[33]`` and
``bc_data[36]`` into their port registers. These are the frozen tile's
worst path classes as well (``2026-12-23_worst_paths``), so the extra lane
moves no path to the top of the list.

5. Final figures
================

The final figures of the derivative tile are given in the following table
beside those of the fixed tile of release 1.2. Setup, hold, power and IR
come from the sign-off runs; the rest from the stage reports.

====================  ==============================  ==========================
Figure                Fixed tile (1.2)                Derivative
====================  ==============================  ==========================
setup at SS           +6.2 ps                         +10.0 ps
hold at FF            +7.1 ps                         +7.6 ps
cells, final          29,265                          31,461
cell area (um2)       4,685.9                         5,054.4 (sign-off 5,104.8)
utilization           58.6%                           61.5%
SLVT share            4.7%                            6.6%
spares                416 (138 used by the fix)       480, all free
DRC markers           0                               0
power in the window   33.57 mW                        36.90 mW (stand-in)
worse IR drop         0.41%                           0.54% (stand-in)
cycles per event      1,024                           768
====================  ==============================  ==========================

The derivative's LEF gives the frozen outline and all 192 pins exactly
(``make l4-frame-check``), and the sign-off's ``frozen`` check passed its
ports, pins, pin order and outline against the frozen tile's final DEF.

The top with the derivative keeps the frozen top's layout byte for byte
(``make l4-top-layout-check``). Its own sign-off figures are setup +64.3 ps
and hold +10.4 ps. The derivative's registers are clocked 4 ps earlier than
the frozen tile's on average (mean 348.1 against 352.3 ps at SS in the flat
timing's clock tables), and flat timing passes at +15.4 ps setup at SS and
+8.6 ps hold at FF in func, with shift met at both corners.

The power in the workload window, from the stand-in runs (``signoff/pending``
gives the reason), is 153.76 mW for the top with four derivative tiles:
4 x 36.90 mW for the tiles, 3.69 mW for the merge at the same workload and
2.47 mW of the top's own cells. That is 1.2 mW below the plan's estimate of
155.0 mW, 14.4 mW over the fixed top of release 1.2 and 25.2 mW below the
goal of 179 mW. Each tile rises by 3.33 mW, of which 1.22 mW is the SRAMs'
clock pins, 1.00 mW combinational logic, 0.81 mW flops and 0.28 mW clock
tree (``2026-12-24_power_l4.csv``). The window of the derivative's workload
run is 6,255 ns against 8,094 ns at 3 lanes. The worse rail's IR drop is
0.54% in the tile and 0.70% at the top, and the project's IR sum is 1.129%
on VDD and 1.241% on VSS.

6. Not done or not met
======================

The locked limits name the workload run without ``lanes=4``, so the
sign-off's own ``power`` and ``ir`` checks of ``lsh_tile_l4`` and
``lsh_builder_l4`` find no workload run and stay pending. The figures above
come from the stand-in configurations ``signoff/lsh_tile_l4_power.toml``
and ``signoff/lsh_builder_l4_power.toml``, run with ``--only power,ir``.
The top takes a partition's power only from a signed-off run, so the
top's stand-in is given the tile's and the merge's stand-in figures
(``macro_mw``). Once the lock names the derivative's workload run, the
top's own power check would still count the merge from its sign-off run
at 1,024 cycles per event (2.93 mW, review finding 26). The mutation runs of the derivative leave 2 survivors in the tile
and 5 at the top, each one of the survivors listed for release 1.2.
