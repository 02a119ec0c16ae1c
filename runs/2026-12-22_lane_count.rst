==================================
Lane count at the first synthesis
==================================

The lane count of the window search is the tile's sizing parameter. The
specification plans it at 4, allows 3, 4 or 6, and fixes it at the first
synthesis to bring ``lsh_tile`` nearest its estimate of 24,000 cells.

Run
===

``lsh_tile`` was synthesized three times from the RTL of commit 3860282
with the project's synthesis script at the slow corner (892.857 ps, RVT and
LVT, SLVT priced, registers kept, same polarity), changing only
``LANES``. The counts below are the synthesis report's cells, which include
the five macros and no buffers to speak of. The kit's flip-flops have only an
inverted output, so every register brings one inverter under the same-polarity
rule, and about 5,500 to 6,900 of the cells are those inverters.

The results are listed in the following table.

=====  ======  =========  ==========  ===========  ==============  ============
LANES  Cells   Registers  Inverters   Area (um2)   Worst slack     Cycles/event
=====  ======  =========  ==========  ===========  ==============  ============
3      25,480  4,803      5,536       6,868        -87.9 ps        1,024
4      27,404  5,101      5,993       7,132        -95.4 ps        768
6      31,279  5,697      6,901       7,682        -102.4 ps       512
=====  ======  =========  ==========  ===========  ==============  ============

Slack is the synthesis estimate with ideal clocks and fan-out wires. Cycles
per event are those of the window's unit testbench for 256-hit events.

Decision
========

``LANES`` is set to 3, the count nearest the estimate. The tile is still
6% over its estimate at 3 lanes. The window search alone takes about 22,000
cells at 3 lanes, because each of its 15 slots holds a four-entry list with
its own insertion comparators. No function was cut or added to move the
count. The throughput goal is stated against the lane count
(cycles per event minus 3,072/LANES at most 32), so 3 lanes meets it at
1,024 cycles per 256-hit event.

Not checked here: placed timing at each count. The worst estimated paths
at every count run from the prefix's group sums into the bucket table and
through the lanes' squares, which are addressed at the trial netlist.
