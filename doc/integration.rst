============================
Chital-LSH Integration Notes
============================

.. sectnum::
   :suffix: .

The graph builder ``lsh_builder`` is delivered to the chip as a hard macro of
444.312 x 177.660 um in ASAP7, clocked at 1.12 GHz. It holds four copies of
the round tile ``lsh_tile`` and one merge ``lsh_merge`` as hardened partitions,
and each level is handed off with its own views. Two databases are handed off.
The frozen database is the signed-off design. The ECO database carries the late
change to the distance code, which rebuilds the tile and the top and leaves the
merge as it is. Ports, protocols and registers are those of the Chital-LSH
Interface Specification, and budgets and floorplan are derived in the
Chital-LSH Specification.

Hand-off views
==============

Folder tree
-----------

``make handoff`` writes both databases, and ``make handoff-frozen`` and
``make handoff-eco`` write one each. The frozen database is read from
``build`` and the ECO database from ``HANDOFF_ECO_DIR``, which follows the
ECO's own folder ``ECO_DIR`` (``build/eco`` by default). The files of one level are listed in the following table, for LEVEL
one of ``lsh_tile``, ``lsh_merge`` and ``lsh_builder``.

==================================================  ============================================
Path below ``build/handoff/DATABASE/LEVEL``         Contents
==================================================  ============================================
``gds/LEVEL.gds``                                   layout, kit cells as instances
``lef/LEVEL.lef``                                   abstract with pins and obstructions
``lib/LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``      timing view of each corner
``netlist/LEVEL.v``                                 final netlist, scan chains stitched
``spef/LEVEL.spef``                                 parasitics of the final layout, every corner
``sdc/LEVEL_func.sdc``, ``LEVEL_shift.sdc``         constraints of each mode
==================================================  ============================================

DATABASE is ``frozen`` or ``eco``. Each database folder also holds
``manifest.sha256`` with the checksum of every file. The logs of the sessions
that wrote views are kept in ``build/handoff/logs/DATABASE``.

How the views were made
-----------------------

Every view is taken from the final stage of the layout flow or written from its
database. The source of each view is given in the following table.

==========  =====================================================================
View        Source
==========  =====================================================================
GDS         Streamed from the final DEF with the kit's layer map. The top's GDS
            takes in the partitions' own GDS.
LEF         Abstract of the final database, written at SS with every routing
            layer that the level occupies obstructed over the whole outline. The
            partitions hand off the LEF that the top was built with.
Liberty     Timing model of the final database with its extracted parasitics,
            one session per corner. The constraints are read without port
            drivers, and the clocks are propagated through the built tree. The
            partitions hand off the views that the top was built and signed off
            with, and the top's views are written the same way by the hand-off.
Netlist     Verilog of the final stage. It includes fill and tap cells, which
            have no pins.
SPEF        The single extraction of the routed layout (see below).
SDC         The level's constraints read under one mode after the tree is
            built, with drivers and loads, and written out flat by the timing
            engine.
==========  =====================================================================

The timing views are written in func mode. Shift-mode timing at the chip is
taken from the netlists, parasitics and shift-mode constraints. For flat
timing the three netlists are read together, the top is linked, and each
partition's SPEF is read once for every instance of it (``read_spef -path
u_tile0`` and so on).

The extraction rules of the kit hold one RC model, so the parasitics do not
depend on the corner. Sign-off extracts its own parasitics with the same rules
and gets identical files at SS, TT and FF. One SPEF per level therefore serves
all three corners.

The constraints are delivered as one flat SDC per mode rather than as the
source SDC. The source selects its mode from an environment variable and counts
the port budgets from a helper procedure of the sign-off command. The written
SDC holds the resulting commands for one mode, with every port delay referred
to an explicit register clock pin (``-reference_pin``) and the exceptions
expanded to the cells they name. The reference register is chosen at SS and
stays the same at the other corners. Times are in ps and loads in fF.

Estimates and limits
--------------------

The SRAM macros of the tile have typical-only timing views, which the tile's
constraints derate by 10% early and late at every corner. All timing into and
out of a macro and all power of the macros (4 mW for each
``fakeram_256x64`` and 2.5 mW for each ``fakeram7_256x34``) are therefore
estimates. These paths lie inside the tile and count in its sign-off slack
and in flat timing. The tile's ports are all registered, so its timing views
do not pass through a macro.

The Liberty views carry timing and pin capacitance only, no power. The power
figures are those of section "Power". The top's timing model leaves out
exceptions given with ``-to`` or ``-through``, such as the false paths to the
scan outputs in func mode, so it is tighter than the top's own sign-off on
those paths.

Outlines and pins
=================

Outlines
--------

The outlines of the three levels are given in the following table, as
measured on the final layouts (Runs, section "RTL freeze") and as written in
the hand-off LEFs.

===============  ==================  ================================================
Level            Outline (um)        Placement in the parent
===============  ==================  ================================================
``lsh_builder``  444.312 x 177.660   hard macro of the chip
``lsh_tile``     91.368 x 154.170    ``u_tile0`` and ``u_tile1`` R0, ``u_tile2`` and
                                     ``u_tile3`` MY
``lsh_merge``    39.048 x 154.170    ``u_merge`` R0, between ``u_tile1`` and
                                     ``u_tile2``
===============  ==================  ================================================

Pin sides and layers
--------------------

Pins lie on the outline of each level. The pins of each level are given in the
following table, counted in the hand-off LEFs of the frozen database, with
positions in the level's own coordinates.

===============  ======  =====  =======  ============================================  ====================
Level            Edge    Layer  Pins     Ports                                         Span (um)
===============  ======  =====  =======  ============================================  ====================
``lsh_builder``  north   M5     183      ``clk``, ``rst_n`` and the 181 stream pins    x 203.340-239.436
\                west    M4/M6  32 + 22  ring and scan ports                           y 160.7-176.7
``lsh_tile``     north   M5     190      every signal port                             x 60.40-90.35
``lsh_merge``    north   M5     169      every port except ``rd_data``                 x 1.07-37.93
\                west    M4/M6  79 + 49  ``rd_data[127:0]`` (tiles 0 and 1)            y 114.6-150.5
\                east    M4/M6  77 + 51  ``rd_data[255:128]`` (tiles 2 and 3)          y 126.5-152.1
===============  ======  =====  =======  ============================================  ====================

The supply pins are the partitions' M6 straps (28 VDD and 29 VSS) and the
top's M9 straps (70 of each rail). Section "Power" gives their hookup.

Pin order
---------

The stream pins of the top keep the graph engine's frozen order from west to
east, inputs first and each bus LSB first: ``hit_valid``, ``hit_last``,
``hit_data[0]`` to ``hit_data[39]``, ``adj_ready``, ``hit_ready``,
``adj_valid``, ``adj_data[0]`` to ``adj_data[135]``. They stand on every
fourth M5 track (0.192 um apart), from x = 204.876 to 239.436 um, in one group
centred over the merge. ``rst_n`` stands 0.768 um and ``clk`` 1.536 um west
of the first stream pin. The order is checked by the project's floorplan
check.

The order of the top's west-edge pins and of every partition pin is the pin
placer's, within the spans above, and mixes M4 and M6 where two layers are
used. The LEFs are the reference for those positions. The tile is drawn as
``u_tile0`` sees it, with its pin group at the east end. The mirrored copies
``u_tile2`` and ``u_tile3`` therefore have the group at their west end, facing
the merge.

Timing budgets
==============

Top ports
---------

The top's port budgets are those of the top's sign-off configuration and its
constraints. They are given in the following table, counted from the mean
arrival of the port's clock at the top's registers.

==============================================  ============  =====  ==============  ==============
Ports                                           Clock         Mode   Input max/min   Output max/min
==============================================  ============  =====  ==============  ==============
``hit_*``, ``adj_ready``                        ``clk``       func   400 / 0 ps
``hit_ready``, ``adj_*``                        ``clk``       func                   450 / 0 ps
``ring_in``, ``ring_shift``, ``ring_update``    ``ring_clk``  func   9 / 0 ns
``ring_out``                                    ``ring_clk``  func                   9 / 0 ns
``scan_mode``, ``scan_en``, ``scan_*[21:0]``    ``clk``       func   4 / 0 ns        4 / 0 ns
``scan_in[22]``, ``scan_out[22]``               ``ring_clk``  func   4 / 0 ns        4 / 0 ns
every port, resets included                     own clock     shift  4 / 0 ns        4 / 0 ns
==============================================  ============  =====  ==============  ==============

In func mode the scan inputs and outputs are false paths, and ``scan_mode``
and ``scan_en`` are held at 0 by case analysis. ``rst_n`` and ``ring_rst_n``
are asserted asynchronously. In func mode each is bounded by a maximum delay
of 892.857 ps from the pin to the first stage of its synchronizers, clock
latency left out, with no hold check. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output loaded with 4 fF. Both clocks carry
27 ps setup and 8 ps hold uncertainty, and cells and nets a 5% OCV derate.
The crossings between ``ring_clk`` and ``clk`` are bounded by one core period
from launch to capture, without a hold check.

Partition ports
---------------

Every partition port is registered at its pin. The partition budgets of both
partitions' sign-off configurations are given in the following table.

=======================================  =====  ============  ============
Ports                                    Mode   Input         Output
=======================================  =====  ============  ============
every port, ``rst_n`` and scan included  func   670 / 0 ps    670 / 0 ps
every port                               shift  4 / 0 ns      4 / 0 ns
=======================================  =====  ============  ============

The 670 ps leave the partition 223 ps of the 892.857 ps period on its side of
the pin. In func mode the partitions' scan inputs and outputs are false paths.
The top is timed against the partitions' views, and flat timing across the
levels checks each path as a whole.

Clocks
======

Insertion delay of each level
-----------------------------

Each partition has its own clock tree, and the top's tree reaches a
partition's clock pin earlier than the top's own registers by the partition's
insertion delay. The figures of each level alone are given in the following
table. They come from the sign-off reports of the ``make signoff`` run of
commit 4003043, at SS in func mode, over the level's own registers.

===============  ============  =========================  =========  =========================
Level            Clock         Mean insertion delay (ps)  Skew (ps)  Spread of port registers
                                                                     (ps)
===============  ============  =========================  =========  =========================
``lsh_tile``     ``clk``       190.8                      13.2       4.4
``lsh_merge``    ``clk``       156.6                      8.0        2.5
``lsh_builder``  ``clk``       291.5                      11.9       6.1
``lsh_builder``  ``ring_clk``  216.3                                 2.2
===============  ============  =========================  =========  =========================

The spread of port registers is the largest distance of a port register's
arrival from the mean, which the sign-off command limits to 5% of the period.

Flat latencies and skew
-----------------------

Flat timing reads the three levels' netlists and parasitics together. The
clock arrivals at the registers of the worst paths that it reports are given
in the following table. They come from the flat-timing reports
``shift_SS.rpt`` and ``func_FF.rpt`` of the same ``make signoff`` run of
commit 4003043. The ``func_SS`` report of that run has since been overwritten,
so the SS figures are read from shift mode, whose clock tree is the same.
Early and late arrivals include the 5% OCV derate, and the skew is the capture
arrival less the launch arrival after removal of the common path's pessimism,
on the worst hold paths.

============  ==========================  ======  ===========  ===========  =========
Clock         Registers                   Corner  Early (ps)   Late (ps)    Skew (ps)
============  ==========================  ======  ===========  ===========  =========
``clk``       ``u_merge``                 SS      265.7-266.8  311.7-312.9  0.4-1.1
``clk``       ``u_tile2``, ``u_tile3``    SS      260.1-267.6  304.8-313.0
``clk``       ``u_tile0`` to ``u_tile3``  FF      156.1-166.3  178.0-189.7  4.7-4.8
``clk``       ``u_merge``                 FF      161.6        188.5        1.2
``ring_clk``  top ring stations           SS      193.0-196.0  223.0-225.3  6.2-13.5
``ring_clk``  top ring stations           FF      122.7-124.0  140.7-143.3  4.2-8.0
============  ==========================  ======  ===========  ===========  =========

At SS the midpoint of early and late arrival at the partitions' registers lies
between about 282 and 290 ps, against the mean of 291.5 ps at the top's own
registers in the table before, so the top's tree matches the partitions'
insertion delay. The top's own ``clk`` registers lie on none of the reported
paths. The table covers only the worst paths and will be replaced by the full
insertion delay and skew of every level once flat timing reports them.

Configuration ring
==================

The host writes the configuration and reads the status through the ring on
``ring_clk`` (20 ns, asynchronous to ``clk``). Both controls are sampled on
the rising edge of ``ring_clk``, and ``ring_out`` is R[0] from its register.
The host's sequence, from the Chital-LSH Interface Specification, sections
"Configuration ring" and "Resets and defaults", is given in the following
table.

========  ==============  ===============  ==================================================
Step      ``ring_shift``  ``ring_update``  Rule
========  ==============  ===============  ==================================================
reset     any             any              ``ring_rst_n`` low for at least 4 ``ring_clk``
                                           cycles and 16 ``clk`` cycles
wait      0               0                the first 3 rising edges after ``ring_rst_n``
                                           rises are ignored, the 4th may act
load      1               0                236 edges, R[0] sent first. After k shifts
                                           ``ring_out`` shows the old R[k].
commit    0               1                one edge, at least 2 ``ring_clk`` cycles
                                           after the previous commit
capture   1               1                one edge, then both low on the next 6 edges
read      1               0                from the 7th edge. Status bit 0 appears at
                                           ``ring_out`` after 192 shifts.
========  ==============  ===============  ==================================================

A commit applies at the latest to the first event whose first hit is offered
2 ``ring_clk`` cycles or more after the commit edge, and never within an event.
A host that wants to keep R feeds ``ring_out`` back to ``ring_in`` for 236
shifts. The core reset ``rst_n`` must be low for at least 16 ``clk`` cycles,
and ``hit_ready`` rises within 16 ``clk`` cycles after it rises. Both resets
may be asserted together.

Scan
====

Every flop is a scan flop, and the chains are stitched in the layout. The
builder has 23 chains on the west-edge ports ``scan_in[22:0]`` and
``scan_out[22:0]``. The chains are given in the following table, with the
lengths and polarities measured by the scan shift check of the ``make
signoff`` run of commit 4003043.

==========  ===============  ============  ================  ==========
Bits        Owner            Clock         Flops per chain   Polarity
==========  ===============  ============  ================  ==========
4k, 4k+2    ``u_tile``\ *k*  ``clk``       1,426             true
4k+1, 4k+3  ``u_tile``\ *k*  ``clk``       1,427             inverted
16 to 19    ``u_merge``      ``clk``       1,277             inverted
20, 21      top              ``clk``       1,161             inverted
22          top              ``ring_clk``  441               inverted
==========  ===============  ============  ================  ==========

The kit's scan flop has only an inverted output, so every flop inverts the
shifted bit. A chain with an odd number of flops returns the data inverted and
one with an even number returns it true. The top passes each partition chain
straight from its ports, and no chain mixes ``clk`` and ``ring_clk``.

In shift mode ``scan_mode`` and ``scan_en`` are both 1, and both clocks run at
10 ns. ``scan_en`` holds the clock gates open, and ``scan_mode`` makes the
reset synchronizers pass the raw pins, so the tester holds ``rst_n`` and
``ring_rst_n`` high while it shifts. The port budgets are 4 ns in and out.
The scan shift check shifts every chain in this way in the final netlist.

Power
=====

Grid and hookup
---------------

The builder has one supply, VDD with VSS. The grids of the levels and their
joints are given in the following table, from the power grid scripts of the
layout flow.

=========  ======  ===========================================  ====================================
Level      Layer   Straps                                       Joined to
=========  ======  ===========================================  ====================================
partition  M1, M2  rails, 0.018 um, every row                   M5 by vias
partition  M5      0.12 um, 5.4 um pitch                        M1/M2, M6
partition  M5      0.12 um, 2.16 um pitch, over each SRAM       the SRAM's M4 pins, M6
partition  M6      0.288 um, 5.4 um pitch, the supply pins      M5, the top's M7
top        M1-M6   as in the partitions, for the top's own      as in the partitions
                   cells in the strip and the channels
top        M7      0.544 um, 10.8 um pitch, and four VDD/VSS    partitions' M6 pins, M8
                   pairs over the middle of each partition
top        M8, M9  2.0 um, 1.0 um apart, 6.25 um pitch          M7, chip bumps on M9
=========  ======  ===========================================  ====================================

The vias between M6 and M7 use a cut pitch of 0.34 x 0.08 um and those
between M8 and M9 of 0.114 um, which keep the arrays at the rules' spacing.
M8 and M9 carry only power.

Bumps
-----

The chip feeds each rail from bumps on a 50 um grid, with the VSS grid shifted
by 25 um in x and y. The top's IR drop was computed for pads of 16 um with
their centres at the following positions in the builder's coordinates, which
the chip's bump grid must match:

* VDD at x = 9.08 + 50i and y = 13.83 + 50j, 36 pads,
* VSS at x = 34.08 + 50i and y = 38.83 + 50j, 27 pads.

Each pad covers two or three M9 straps of its own rail, and the sources of
the IR run are the points on those straps under the pad (832 for VDD and 432
for VSS). Another alignment needs the top's IR run again with the chip's
bump positions.

IR drop
-------

The static IR limit is 3% per rail, split into 1% inside each partition and
2% in the top, and the drops of the levels add. The drops are given in the
following table. They come from the sign-off reports of the ``make signoff``
run of commit 4003043 at TT with the workload activity, and the sum from the
project's IR sum check on the same reports, which adds the top's drop to the
worse partition's.

===============  ==========  ==========  ===========
Level            VDD         VSS         Limit
===============  ==========  ==========  ===========
``lsh_tile``     0.404%      0.429%      1%
``lsh_merge``    0.326%      0.406%      1%
``lsh_builder``  0.778%      0.894%      2%
sum              1.181%      1.322%      3%
===============  ==========  ==========  ===========

The same reports give the power of each level at TT: 47.1 mW for a tile,
9.7 mW for the merge and 203.2 mW for the builder. The macros account for
74 mW of the builder's power, which is an estimate.

Keep-outs
=========

The keep-outs of each level are given in the following table, from the
floorplan, tap and power grid scripts of the layout flow.

===============  ===================================================================
Level            Keep-out
===============  ===================================================================
chip             The builder's LEF obstructs M1 to M9 over the whole outline. The
                 chip reaches the builder only at its edge pins and its M9 straps.
top              The partitions stand in one row along the south edge, with
                 channels of 6.48 um between them and to the die edges (6.48 to
                 6.74 um measured, Runs, section "RTL freeze"). Over a partition
                 the top routes signals only on M7. Taps keep 2 um and the top's
                 own grid 1 um from each partition.
tile             The SRAMs stand in two columns against the west and east edges,
                 one row (0.27 um) apart, with 30 rows (8.1 um) free above each
                 column. Taps keep 2 um and the core grid 0.5 um from each SRAM.
tile             A 10 um strip that ends 2.5 um west of each result bank, from
                 19.0 to 37.5 um up the bank, is held at half density by soft
                 blockages 1 um wide on every other micron, for the late change.
merge            none beyond the outline
===============  ===================================================================

Partitions route on M1 to M6 and the top on M1 to M7. Clocks use M4 and up,
and signals M2 and up.

Late change
===========

The late change replaces the saturating linear distance code by a monotonic
code with a 4-bit exponent and a 4-bit mantissa. It is an ECO on the
signed-off tile, which rebuilds the tile and the top. The merge is unchanged,
and its views in the ECO database are the frozen ones, file for file.

The ECO database's views stand beside the frozen ones, in
``build/handoff/eco``, with the same file names. A chip team integrates one
database or the other as a whole. The ECO keeps the outline and pins of the
tile and of the top. ``make handoff-eco`` compares each ECO LEF with the
frozen one, obstructions left out, and fails on any difference in outline or
pins, supply pins included. The ECO's own sign-off holds the ports, pins, pin
order, outline, placement and clock tree of the frozen tile and top.

Open items
==========

The following items are open.

* The ECO database has not been built, so ``make handoff-eco`` and
  ``make handoff`` stop at the missing ECO results. The ECO's timing before
  and after the change is open with it.
* The clock table of flat timing covers only the worst reported paths, and
  its SS figures come from shift mode. It will be replaced once flat timing
  reports the insertion delay and skew of every level.
* Two mutants survive the testbench. One is a term in the merge's event queue
  that only a third pending event reaches, which the protocol excludes. The
  other is a queue bound in the top's adjacency output that no stall tried so
  far reaches.
* The comparator function of the window search is repeated in four files.
* Timing through the SRAMs and the macros' power remain estimates until the
  macros have views at SS and FF.
