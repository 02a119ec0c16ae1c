===============================================
Late change on the gated tile (release 1.1)
===============================================

1. Run
======

Release 1.1 rebuilt the tile with clock gates, so the late change to the
distance code was made again as an ECO on the new routed, signed-off tile.
``make eco`` applied the patches of ``eco/`` to a copy of the sources,
synthesized the patched tile, and ran ``flow/eco_cone.tcl``,
``flow/eco_tile.tcl`` and ``flow/eco_top.tcl`` (8 threads). The figures
come from the build of the release commit (README, section "Status"): the
whole sign-off runs of ``lsh_tile`` and ``lsh_tile_eco`` before and after,
and the ECO stage's own reports (``build/eco/lsh_tile/reports``) for the
encoder paths. The scripts and patches last changed in commit 317401c; the
tile changed after that only in its SRAM clock gates (commit 7897a05).

2. Changes to the scripts
=========================

The cone, placement and spare steps ran unchanged on the new netlist. Two
things differ from release 1.0's ECO:

- The list registers and the result word registers now sit behind clock
  gates (``u_window.u_output_gate`` and ``u_result.u_write_gate``), and the
  launching registers are clocked about 35 ps after the capturing ones. The
  first run reached the encoder paths at -14.4 ps in the ECO stage, and a
  port path of the start tile (``cfg_proj[18]``, a 66 um wire) lost 23 ps
  when the router moved its wire, to -8.9 ps at sign-off.
- ``flow/eco_tile.tcl`` therefore adds one round of repair on extracted
  wires after the ECO's route, with 12 ps of setup margin. It may size any
  cell and add buffers. Start cells keep their places unless resized, and
  each net whose pins changed, or that reaches a resized cell, is routed
  again. Resized start cells are listed in the change list (commits ee2caae
  and 317401c).

3. The change
=============

The ECO's changes are given in the following table, from the change list
and the stage report.

==========================  ======  =========================================
Change                      Count   Cells
==========================  ======  =========================================
cells added                 677     558 cone gates, 116 input buffers, 3
                                    repair buffers
spare cells used            18      taken from the strip
cells removed               310     old encoder gates and repair buffers
start cells resized         5       by the repair after the route: 3
                                    repair cells and one XOR gate
                                    resized, one used spare made LVT
cells moved                 0
nets rerouted               869     and 12 more after the repair
==========================  ======  =========================================

The sign-off ``frozen`` check of ``lsh_tile_eco`` finds 0 changes of ports,
pins, pin order, outline, placement and clock tree beyond the removed cells,
which ``signoff/lsh_tile_eco.frozen.toml`` lists (written by ``make
eco-except`` from the change list).

4. Timing before and after
==========================

The tile's sign-off figures are given in the following table.

===========================  ===========  ===========
Tile, sign-off               Before       After
===========================  ===========  ===========
setup WNS, func SS           +10.2 ps     +7.7 ps
setup WNS, shift SS          +5,740 ps    +5,742 ps
hold WNS, func FF            +7.4 ps      +8.1 ps
hold WNS, shift FF           +7.4 ps      +8.1 ps
DRC and router violations    0            0
placed cells                 29,158       29,525
cell area                    4,679.9 um2  4,715.4 um2
wire length                  207,067 um   213,798 um
power in the window, TT      33.50 mW     33.55 mW
static IR drop, worse rail   0.44%        0.40%
===========================  ===========  ===========

The ECO stage's report gives the encoder paths with the router's timer on
the extracted wires, in the following table.

===============================================  ===========  ===========
Encoder paths, ECO stage                         Before       After
===============================================  ===========  ===========
list registers to code registers, setup SS       +193.9 ps    +11.4 ps
list registers to code registers, hold FF        +58.1 ps     +72.5 ps
code registers to the result banks, setup SS     +433.5 ps    +426.8 ps
code registers to the result banks, hold FF      +17.6 ps     +18.3 ps
===============================================  ===========  ===========

The new encoder is deeper than the old one, and on the gated registers its
paths keep 11.4 ps where release 1.0's kept 101.6 ps. The worst one runs
from ``u_window.lst_entries[50]`` to ``u_result.word[26]``.

5. Spares after the change
==========================

``make spare-inventory`` counts 416 spares in the changed tile, 18 of them
used, all in the strip: 17 ``INVx1`` and one ``NOR2x1``. 268 spares stay
free in the strip and 130 over the logic, 398 in all. The inverters remain the
scarcest cell in the strip, with 27 of 44 left.

6. Not checked
==============

The worst encoder figures are the router's timer's; the sign-off times the
whole tile and reports only its worst path, a port path.
