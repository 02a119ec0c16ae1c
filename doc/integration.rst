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
change to the distance code, which changes the tile, gives the top the changed
tile's views and leaves the merge as it is. Ports, protocols and registers are
those of the Chital-LSH Interface Specification, and budgets and floorplan are
derived in the Chital-LSH Specification.

These notes are those of release 1.0.1, commit e3cf014 (tag ``v1.0.1``),
whose clean ``make signoff`` run signed off both databases at every level.
Its layouts equal those of release 1.0 byte for byte. A figure that names
another commit was measured on that commit's layout. Section "Open items"
lists what remains open.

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

Worst slack
-----------

The worst slack of each level is given in the following table, setup at SS
and hold at FF. The levels' figures come from their whole sign-off runs, on
the layout of commit 823cb8e for the frozen database and on its ECO for the
ECO database. The flat figures come from the project's flat timing
(``make flat-timing``) of the same layouts. Total negative slack is zero
throughout.

===============  =====  ============  ============  ============  ============
Level            Mode   Frozen setup  Frozen hold   ECO setup     ECO hold
                        (ps)          (ps)          (ps)          (ps)
===============  =====  ============  ============  ============  ============
``lsh_tile``     func   +10.7         +2.6          +8.3          +4.9
``lsh_tile``     shift  +5,717        +2.6          +5,717        +4.9
``lsh_merge``    func   +30.1         +9.5          +30.1         +9.5
``lsh_merge``    shift  +5,800        +9.5          +5,800        +9.5
``lsh_builder``  func   +112.1        +14.1         +112.1        +14.1
``lsh_builder``  shift  +4,747        +4.6          +4,747        +4.6
flat             func   +30.1         +9.9          +30.1         +9.9
flat             shift  +4,711        +5.9          +4,711        +5.9
===============  =====  ============  ============  ============  ============

The tile's worst paths are inputs held to the 670 ps partition budget
(``bc_data[4]`` for setup and ``bc_data[1]`` for hold in the frozen tile,
``cfg_proj[19]`` for setup in the ECO tile). In place, the same paths keep
at least +155 ps of setup and +37 ps of hold. Flat, the worst setup paths
lie in the merge's sort network and the worst hold paths are scan hops.

Clocks
======

Insertion delay of each level
-----------------------------

Each partition has its own clock tree, and the top's tree reaches a
partition's clock pin earlier than the top's own registers by the partition's
insertion delay. Every figure below is the late arrival of the rising clock
edge at a pin, counted from the level's clock port with the constraints'
derates, in func mode. The figures come from the clock figures of the
project's timing checks (``make clock-figures``) on the layout of commit
823cb8e, the frozen database. The tile's registers include its 32 spare
flops. The figures of each level alone are given in the following table.

===============  ============  ======  =========  ===========  =========  =========
Level            Clock         Corner  Registers  Range (ps)   Mean (ps)  Skew (ps)
===============  ============  ======  =========  ===========  =========  =========
``lsh_tile``     ``clk``       SS      5,738      199.2-211.5  204.4      12.4
``lsh_merge``    ``clk``       SS      5,108      169.5-176.7  173.4      7.2
``lsh_builder``  ``clk``       SS      2,322      283.8-293.7  290.2      9.9
``lsh_builder``  ``ring_clk``  SS      441        197.5-207.6  202.2      10.1
``lsh_tile``     ``clk``       FF      5,738      120.4-132.5  125.6      12.1
``lsh_merge``    ``clk``       FF      5,108      95.8-104.1   100.5      8.4
``lsh_builder``  ``clk``       FF      2,322      161.3-170.8  166.0      9.5
``lsh_builder``  ``ring_clk``  FF      441        124.7-130.2  127.2      5.5
===============  ============  ======  =========  ===========  =========  =========

The tile's SRAM clock pins are reached at 201.4 to 208.5 ps at SS and 123.0
to 128.8 ps at FF. The sign-off command times the same trees with its own
timer and gives mean arrivals about 17 ps earlier at SS (188.4 ps for the
tile, 156.6 ps for the merge, 273.0 ps for the top's ``clk`` registers and
194.9 ps for ``ring_clk``), with register skews of 12.0, 8.0 and 10.9 ps. It
also limits the spread of port registers, the largest distance of a port
register's arrival from the mean, to 5% of the period (44.6 ps). At SS the
spread is 5.7 ps for the tile, 2.5 ps for the merge, and 3.5 ps and 4.4 ps
for the top's ``clk`` and ``ring_clk`` ports.

Flat latencies and skew
-----------------------

Flat timing reads the three levels' netlists and parasitics together. The
latency at each partition's clock pin is given in the following table, for
the top alone against the partitions' views and flat.

============  ========  ========  ========  ========
Pin           Alone SS  Flat SS   Alone FF  Flat FF
============  ========  ========  ========  ========
u_tile0/clk   93.0      89.8      57.7      54.5
u_tile1/clk   81.1      79.8      45.4      44.0
u_tile2/clk   94.9      92.6      59.8      57.4
u_tile3/clk   98.6      96.3      63.3      60.8
u_merge/clk   123.9     114.6     72.1      63.9
============  ========  ========  ========  ========

The arrivals of ``clk`` at the registers and SRAM clock pins of each place,
flat, are given in the following table. The top's registers give the same
figures as alone, and so does ``ring_clk``.

===============  ======  ===========  =========  =========  ===========
Registers        Corner  Range (ps)   Mean (ps)  Skew (ps)  SRAMs (ps)
===============  ======  ===========  =========  =========  ===========
top              SS      283.8-293.7  290.2      9.9
``u_tile0``      SS      285.3-297.6  290.5      12.4       287.5-294.6
``u_tile1``      SS      272.5-284.8  277.7      12.4       274.7-281.8
``u_tile2``      SS      286.5-298.8  291.7      12.4       288.7-295.8
``u_tile3``      SS      290.3-302.6  295.5      12.4       292.5-299.6
``u_merge``      SS      270.4-277.6  274.3      7.2
all 30,382       SS      270.4-302.6  286.5      32.2       274.7-299.6
top              FF      161.3-170.8  166.0      9.5
``u_tile0``      FF      175.5-187.6  180.7      12.1       178.1-183.9
``u_tile1``      FF      162.4-174.4  167.5      12.1       164.9-170.7
``u_tile2``      FF      177.2-189.3  182.4      12.1       179.8-185.6
``u_tile3``      FF      180.7-192.8  185.9      12.1       183.3-189.1
``u_merge``      FF      160.8-169.2  165.5      8.3
all 30,382       FF      160.8-192.8  175.8      31.9       164.9-189.1
===============  ======  ===========  =========  =========  ===========

The mean arrivals of the partitions' registers lie between 274.3 ps
(``u_merge``) and 295.5 ps (``u_tile3``) at SS, against 290.2 ps at the top's
own registers, so the top's tree matches the partitions' insertion delay to
within 16 ps. The skew of all registers flat lies between the places, while
each copy keeps its own skew. Flat timing covers these offsets on every path
that crosses a boundary, and its worst crossings are +155.6 ps for setup at
SS and +33.9 ps for hold at FF, both from the top into ``u_tile3``.

Each SRAM's clock pin is compared with the registers that drive its address,
data and enable pins and with the registers that its read data reaches. The
following table gives the register's arrival less the SRAM's at SS, for the
tile alone. Flat, every copy shows the same offsets.

=================================  ==========  ============  ============
SRAM                               Clock (ps)  Drivers (ps)  Fed (ps)
=================================  ==========  ============  ============
u_arrival.u_bank.u_macro           201.4       -0.7 to +3.9  -2.2 to +4.4
u_result.bank[0].u_sram.u_macro    205.5       -3.4 to +4.3  +1.8 to +4.8
u_result.bank[1].u_sram.u_macro    204.7       -2.6 to +5.0  +2.6 to +5.6
u_sorted.bank[0].u_sram.u_macro    208.5       -7.0 to +1.0  -7.0 to -3.2
u_sorted.bank[1].u_sram.u_macro    202.8       -1.3 to +6.7  -1.3 to +2.5
=================================  ==========  ============  ============

The ECO database's clock figures are given in section "Late change".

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

Every flop of the function is a scan flop, and the chains are stitched in the
layout. The builder has 23 chains on the west-edge ports ``scan_in[22:0]`` and
``scan_out[22:0]``. The chains are given in the following table, with the
lengths and polarities measured by the project's scan shift check. The tile's
spare flops have no scan input and lie on no chain.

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
following table. They come from the whole sign-off runs at TT with the
workload activity, on the layout of commit 823cb8e for the frozen database
and on its ECO for the ECO database. The sum is that of the project's IR sum
check on the same reports, which adds the top's drop to the worse
partition's.

===============  ==========  ==========  ==========  ==========  ===========
Level            Frozen VDD  Frozen VSS  ECO VDD     ECO VSS     Limit
===============  ==========  ==========  ==========  ==========  ===========
``lsh_tile``     0.413%      0.416%      0.415%      0.417%      1%
``lsh_merge``    0.326%      0.406%      0.326%      0.406%      1%
``lsh_builder``  0.777%      0.893%      0.778%      0.894%      2%
sum              1.191%      1.310%      1.193%      1.311%      3%
===============  ==========  ==========  ==========  ==========  ===========

The same reports give the power of each level at TT: 47.1 mW for a tile,
9.7 mW for the merge and 203.1 mW for the builder in the frozen database,
and 47.2 mW and 203.2 mW for the tile and the builder in the ECO database.
The macros account for 74 mW of the builder's power, which is an estimate.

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

Spare cells
===========

The tile carries spare cells for the late change and for later metal-only
fixes, in 32 groups of 13 cells (Chital-LSH Specification, section "Spare
cells"). The cells of the frozen tile are given in the following table.

==========================  =========  ========  ==========================================
Cell                        Per group  In tile   Use
==========================  =========  ========  ==========================================
``DFFHQNx1``                1          32        register, on no scan chain
``NAND2x1``, ``NOR2x1``     2 each     64 each   gates
``AOI21x1``, ``OAI21x1``    1 each     32 each   gates
``AOI22x1``                 1          32        gate
``AO22x1``                  1          32        2:1 multiplexer with one of the inverters
``INVx1``                   2          64        inverters
``BUFx2``                   1          32        buffer
``TIELOx1``                 1          32        ties every input of the group low
==========================  =========  ========  ==========================================

Twenty groups stand in the strip west of the result banks, ten beside each
bank in two columns of five, and twelve on a 3 by 4 grid over the logic
between the SRAM columns. Two groups of the grid's eastern column also fall
inside the strip, so 286 of the 416 cells lie there. The spares were placed
after timing-driven global placement and legalized with the rest. Gates and
tie cells are dont_touch. The spare flops are clocked from ``clk`` and belong
to the tile's clock tree, so the tile's clock figures count 5,738 registers.
The ECO uses 20 spares from the strip (17 ``INVx1``, one each of ``NAND2x1``,
``NOR2x1`` and ``OAI21x1``), 5 of them resized, and leaves 396.

Spares free after the late change
---------------------------------

All four tiles of the top are placements of the one changed tile, so each
tile has the same spares free. ``make spare-inventory`` writes the count of
each tile database to ``reports/spare_inventory.rpt`` (in ``build/lsh_tile``
and ``build/eco/lsh_tile``), by cell type and by place, with the used cells
by name. A spare counts as used once its output drives a net. It counts
under the strip when it lies wholly inside the strip west of a result bank
(2.5 to 12.5 um out, over the span of the bank's write data pins), and under
the grid otherwise. The two groups of the grid that fall inside the strip
therefore count under the strip. The following table gives the ECO tile's
inventory, from the clean run of release 1.0.1.

==============  ===========  ==========  ==========  ==========
Cell            Strip, used  Strip free  Grid, used  Grid free
==============  ===========  ==========  ==========  ==========
``DFFHQNx1``    0            22          0           10
``NAND2x1``     1            43          0           20
``NOR2x1``      1            43          0           20
``AOI21x1``     0            22          0           10
``OAI21x1``     1            21          0           10
``AOI22x1``     0            22          0           10
``AO22x1``      0            22          0           10
``INVx1``       17           27          0           20
``BUFx2``       0            22          0           10
``TIELOx1``     0            22          0           10
all             20           266         0           130
==============  ===========  ==========  ==========  ==========

So 396 spares stay free in each tile: 266 in the strip beside the result
banks and 130 over the logic, 32 of them tie cells. The used spares are
``spare_g12`` to ``spare_g19`` and ``spare_g30`` cells, all in the strip.
Five of them were resized to the low threshold voltage (``INVx1`` of
``spare_g15``, ``spare_g18`` and ``spare_g19``). The inverters are the
scarcest free cell of the strip: 27 of its 44 remain.

The stage reports (``reports/*_summary.rpt``) count a used spare as a
function cell: ``spare_cells`` gives the free spares and tie cells, 396 in
the ECO tile, and ``spare_cells_used`` the 20 used ones. The sign-off's
[frozen] figures of the ECO tile give 5 resized cells, which are the five
resized spares; the other used spares keep their names, cell types and
places, and only their connections changed.

Late change
===========

Change
------

The late change replaces the saturating linear distance code by a monotonic
code with a 4-bit exponent and a 4-bit mantissa (Chital-LSH Specification,
section "Distance code"). It is an ECO on the routed, signed-off tile of
commit 823cb8e and changes only the tile's distance encoder. The changes are
given in the following table.

==========================  ======  =========================================
Change                      Count   Cells
==========================  ======  =========================================
cells added                 682     566 encoder gates, 116 input buffers
spare cells used            20      taken from the strip, 5 of them resized
cells removed               329     old encoder gates and repair buffers
cells moved                 0
nets rerouted               1,375
==========================  ======  =========================================

The tile keeps its ports, pins, pin order, outline, placement and clock
tree, which the ECO's sign-off checks against the frozen tile, and its LEF
is byte-identical to the frozen one. The top takes the changed tile's views
as they stand, so its own layout (its DEF) is byte-identical to the frozen
top's, which ``make eco-top-layout-check`` checks. The merge is unchanged.

ECO database
------------

The ECO's results are in ``build/eco``. The views of the changed tile (GDS,
LEF, Liberty at SS, TT and FF, netlist and SPEF) are in
``build/eco/lsh_tile``, the top's layout, netlist and SPEF in
``build/eco/lsh_builder``, and ``build/eco/lsh_merge`` links to the frozen
merge. ``make handoff-eco`` writes the ECO database from them to
``build/handoff/eco``, beside the frozen database and with the same file
names. A chip team integrates one database or the other as a whole. The
hand-off compares each ECO LEF with the frozen one, obstructions left out,
and fails on any difference in outline or pins, supply pins included.

The sign-off figures that the ECO changes are given in the following table.
Both tiles give SIGNOFF PASS. The top's and the merge's slack, and flat
timing, are those of the frozen database (section "Worst slack").

===============================  ===========  ===========
Figure                           Frozen       ECO
===============================  ===========  ===========
tile setup slack, func SS        +10.7 ps     +8.3 ps
tile hold slack, func FF         +2.6 ps      +4.9 ps
tile clock skew                  12.0 ps      15.5 ps
tile spread of port registers    5.7 ps       9.9 ps
tile placed cells                30,188       30,541
tile cell area                   4,713.9 um2  4,749.2 um2
tile wire length                 202,943 um   211,715 um
tile power at TT                 47.13 mW     47.17 mW
builder power at TT              203.09 mW    203.23 mW
tile DRC and router violations   0            0
===============================  ===========  ===========

The ECO's clock figures differ from the frozen ones only inside the tile,
because the top's tree and the merge are unchanged. The partition clock
pins keep the latencies of section "Flat latencies and skew". The changed
figures are given in the following table, from ``make clock-figures`` on the
ECO database.

===============  ======  ===========  =========  =========  ===========
Registers        Corner  Range (ps)   Mean (ps)  Skew (ps)  SRAMs (ps)
===============  ======  ===========  =========  =========  ===========
tile alone       SS      199.6-216.4  205.2      16.7       201.9-209.3
``u_tile0``      SS      285.7-302.5  291.3      16.7       288.0-295.4
``u_tile1``      SS      272.9-289.7  278.5      16.7       275.2-282.6
``u_tile2``      SS      286.9-303.7  292.5      16.7       289.2-296.6
``u_tile3``      SS      290.7-307.5  296.3      16.7       293.1-300.4
all 30,382       SS      270.4-307.5  287.1      37.0       275.2-300.4
tile alone       FF      120.7-133.5  126.1      12.8       123.3-129.3
``u_tile0``      FF      175.8-188.5  181.1      12.8       178.4-184.4
``u_tile1``      FF      162.6-175.4  168.0      12.8       165.2-171.2
``u_tile2``      FF      177.5-190.3  182.9      12.8       180.1-186.1
``u_tile3``      FF      181.0-193.8  186.4      12.8       183.6-189.6
all 30,382       FF      160.8-193.8  176.2      32.9       165.2-189.6
===============  ======  ===========  =========  =========  ===========

The latest register of the tile is now a register of the window's list,
4.9 ps later at SS than before. The result banks' clock pins moved to
208.2 and 208.0 ps at SS, and their registers now lie -5.5 to +6.7 ps from
them on the driving side and -0.2 to +6.8 ps on the side they feed. The
other SRAMs moved by less than 1 ps. Flat, the worst crossings are +151.9 ps
for setup and +34.7 ps for hold at FF, both from the top into ``u_tile3``.

Open items
==========

Release 1.0.1 (commit e3cf014) gives SIGNOFF PASS at all five sign-off
configurations, frozen and ECO, and passes the release bars of all five.
Every project check passed on both databases in the same run: flat timing,
scan shift through all 23 chains on the final netlists with the spare cells,
read latency, the four-state runs, the IR sums, the floorplan, scan, spare
and SLVT checks, and the ECO's exception list, LEF frame and top layout.
``make handoff`` wrote the views of both databases to ``build/handoff``.
The following items remain open.

* Ten mutants survive the sign-off's mutation runs, four in the tile, one in
  the merge and five more at the top, all above the mutation limits. Nine
  change nothing that the ports show under the interface protocol. The tenth
  is a term in the merge's event queue that only a third pending event
  reaches, which the protocol excludes; the testbench binds a check that no
  such event occurs, and it never fires.
* Timing through the SRAMs and the macros' power remain estimates until the
  macros have views at SS and FF.
* The clock figures of section "Insertion delay of each level" and the worst
  paths come from the layout tool's timer, which reads clock arrivals 16 to
  17 ps later than the sign-off does.
