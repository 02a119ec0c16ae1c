=============================
Spare cells in the round tile
=============================

1. Run
======

The tile flow now adds 32 spare groups after timing-driven global placement
(``flow/spares.tcl``, Chital-LSH Specification, section "Spare cells"). The
tile was rebuilt from placement to GDS at 8 threads, and the merge and the
top were rebuilt on its new views. The whole sign-off run of ``lsh_tile`` on
that build (commit a4d7ced, testbench of commit f72b17b) gave SIGNOFF PASS
with 29 checks. The figures before are from the whole sign-off run of the
frozen build of commit e3ddf40, which had no spares.

2. Placement
============

The 416 spare cells stand as planned. The floorplan check reads the placed
database:

.. code-block:: text

   PASS  scan flops              5706 scan, 0 plain, 32 spare        every flop an SDF cell
   PASS  spare count             416 for 28921 cells, 1.44%          1.0 to 2.0% of the function cells
   PASS  spare strip             286 of 416 by 2 banks               at least half, 2.5 to 12.5 um west of the result banks
   PASS  spare dont_touch        384 gates and ties                  every spare gate and tie
   PASS  spare inputs            832 tied, 32 clocked                tie nets, flop CLK on clk
   PASS  spare mix               32 groups                           each group DFFHQN 1 NAND2 2 ...

The strip holds 286 spares, not 260, because two groups of the logic grid's
eastern column also fall inside it.

3. Figures
==========

The sign-off figures before and after are given in the following table.
Placed cells include the spares. The function cells (synthesis, 26,772) are
unchanged.

==========================  ===============  ===============
Figure                      Without spares   With spares
==========================  ===============  ===============
setup slack, func SS        +5.7 ps          +10.7 ps
hold slack, FF              +3.1 ps          +2.6 ps
placed cells                29,685           30,188
cell area                   4,661.3 um2      4,713.9 um2
utilization                 58.2%            58.6%
wire length                 205,663 um       202,943 um
clock skew                  13.2 ps          12.0 ps
power at TT                 47.15 mW         47.13 mW
static IR drop              0.43%            0.42%
DRC violations              0                0
==========================  ===============  ===============

The worst setup path is still a read-request input held to its 670 ps
outside budget, and the worst hold path is still an input into a port
register (``checks/worst_paths.tcl``, runs/2026-12-23_worst_paths.rst). The
spares moved the placement around them, and setup and hold moved by 5 ps and
0.5 ps with it. The spare flops add 32 clock sinks, and their tied inputs do
not switch, so power is unchanged.
