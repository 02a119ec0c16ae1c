============================
Chital-LSH Integration Notes
============================

.. sectnum::
   :suffix: .

The graph builder ``lsh_builder`` is delivered to the chip as a hard macro of
444.312 x 177.660 um in ASAP7, clocked at 1.12 GHz. It holds four copies of
the round tile ``lsh_tile`` and one merge ``lsh_merge`` as hardened partitions,
and each level is handed off with its own views. Four databases are handed
off, and a fifth for the 1.2 GHz grade. The frozen database is the signed-off design. The ECO database carries the
late change to the distance code, which changes the tile, gives the top the
changed tile's views and leaves the merge as it is. The fixed database carries
the distance cut, made in metal alone on the changed tile, and likewise gives
the top the fixed tile's views and leaves the merge as it is. The four-lane
database carries a new mask set of the tile with four search lanes and the
fixed tile's function, in the same slot, with the merge as built. The
1.2 GHz database carries the same function closed at 1.2 GHz, with its own
tile and merge in their frozen frames and the frozen top's layout. Ports, protocols
and registers are those of the Chital-LSH Interface Specification, and budgets
and floorplan are derived in the Chital-LSH Specification.

These notes are those of release 1.4, at the release commit named in the
README. Release 1.4 adds the 1.2 GHz grade (Chital-LSH Specification, section
"1.2 GHz grade") as the 1.2 GHz database (section "1.2 GHz grade"), and its
other four databases are those of release 1.3.1 (commit 9b4a9d7) rebuilt
unchanged. Release 1.3.1 signs the four-lane derivative off under its corrected
limits, with the merge judged again on the four-lane workload, and changes
no layout of release 1.3. Release 1.3 added the four-lane derivative
(Chital-LSH Specification, section "Four-lane derivative") and hands it off
as the four-lane database (section "Four-lane derivative"). Its frozen, ECO
and fixed databases are
those of release 1.2 (commit 8480dd9) rebuilt unchanged, and the figures
given below for them hold as they stand. Release 1.2 added the distance cut
(Chital-LSH Specification, section "Distance cut") as the fixed database
(section "Distance cut"). Every figure below comes from the layouts built by
the project's make flow. The frozen and ECO databases of release 1.2 are
those of release 1.1 (commit 9ab9068) rebuilt unchanged. The final DEFs of the three
frozen levels, the changed tile and its top are byte-identical to those built
from release 1.1, so the figures given below for the layout of release 1.1
hold for them as they stand. Release 1.1 added clock gates to all three
levels (section "Clock gates") and made the late change again as an ECO on
the gated tile. The builder's ports, outline and pins, the port budgets and
the power grid are those of release 1.0.1 (commit e3cf014),
and only the merge's pins were placed anew on the same edges. Section "Open
items" lists what remains open.

Hand-off views
==============

Folder tree
-----------

``make handoff`` writes all three databases, and ``make handoff-frozen``,
``make handoff-eco`` and ``make handoff-metal`` write one each. The frozen
database is read from ``build``, the ECO database from ``HANDOFF_ECO_DIR``,
which follows the ECO's own folder ``ECO_DIR`` (``build/eco`` by default),
and the fixed database from ``HANDOFF_METAL_DIR``, which follows the fix's
own folder ``METAL_DIR`` (``build/metal`` by default). All three take the
frozen merge. The files of one level are listed in the following table, for
LEVEL one of ``lsh_tile``, ``lsh_merge`` and ``lsh_builder``.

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

DATABASE is ``frozen``, ``eco`` or ``metal``, the last being the fixed
database. Each database folder also holds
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
            drivers, and the clocks are propagated through the built tree and
            its clock gates. The partitions hand off the views that the top was
            built and signed off with, and the top's views are written the same
            way by the hand-off.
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
all three corners. The sign-off's extractor gives other values than the
layout flow's, and its clock arrivals differ by a few ps (section "Timers").

The constraints are delivered as one flat SDC per mode rather than as the
source SDC. The source selects its mode from an environment variable and counts
the port budgets from a procedure of the sign-off command. The written
SDC holds the resulting commands for one mode, with every port delay referred
to an explicit register clock pin (``-reference_pin``) and the exceptions
expanded to the cells they name. The reference register is chosen at SS and
stays the same at the other corners. Times are in ps and loads in fF.

Estimates and limits
--------------------

The SRAM macros of the tile have typical-only timing views, which the tile's
constraints derate by 10% early and late at every corner. All timing into and
out of a macro and all power of the macros (the clock pin power of their
typical views and the fixed 4 mW for each ``fakeram_256x64`` and 2.5 mW for
each ``fakeram7_256x34``) are therefore estimates. These paths lie inside
the tile and count in its sign-off slack and in flat timing. The tile's ports
are all registered, so its timing views do not pass through a macro.

The Liberty views carry timing and pin capacitance only, no power. The power
figures are those of section "Power". The top's timing model leaves out
exceptions given with ``-to`` or ``-through``, such as the false paths to the
scan outputs in func mode, so it is tighter than the top's own sign-off on
those paths.

Outlines and pins
=================

Outlines
--------

The outlines of the three levels are given in the following table. They are
held at their size at RTL freeze (Runs, section "RTL freeze") and were measured
on the layout of release 1.1.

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
following table, counted in the partitions' LEFs and the top's final DEF of
the frozen database, with positions (pin centres) in the level's own
coordinates.

===============  ======  =====  =======  ============================================  ====================
Level            Edge    Layer  Pins     Ports                                         Span (um)
===============  ======  =====  =======  ============================================  ====================
``lsh_builder``  north   M5     183      ``clk``, ``rst_n`` and the 181 stream pins    x 203.340-239.436
\                west    M4/M6  32 + 22  ring and scan ports                           y 160.7-176.7
``lsh_tile``     north   M5     190      every signal port                             x 60.40-90.35
``lsh_merge``    north   M5     169      every port except ``rd_data``                 x 1.07-38.03
\                west    M4/M6  83 + 45  ``rd_data[127:0]`` (tiles 0 and 1)            y 117.5-147.1
\                east    M4/M6  74 + 54  ``rd_data[255:128]`` (tiles 2 and 3)          y 112.2-144.7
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
and hold at FF. The levels' figures come from their whole sign-off runs on
the layout of release 1.1, the frozen database and its ECO. The ECO database
takes the frozen merge, so the merge's figures are the same in both. The flat
figures come from the project's flat timing (``make flat-timing`` and
``make eco-flat-timing``) of the same layouts. Total negative slack is zero
throughout.

===============  =====  ============  ============  ============  ============
Level            Mode   Frozen setup  Frozen hold   ECO setup     ECO hold
                        (ps)          (ps)          (ps)          (ps)
===============  =====  ============  ============  ============  ============
``lsh_tile``     func   +10.2         +7.4          +7.7          +8.1
``lsh_tile``     shift  +5,740        +7.4          +5,742        +8.1
``lsh_merge``    func   +10.3         +8.1          +10.3         +8.1
``lsh_merge``    shift  +5,765        +8.1          +5,765        +8.1
``lsh_builder``  func   +64.3         +10.4         +64.3         +10.4
``lsh_builder``  shift  +4,631        +10.4         +4,631        +10.4
flat             func   +9.8          +8.6          +11.4         +8.6
flat             shift  +4,591        +8.6          +4,591        +8.6
===============  =====  ============  ============  ============  ============

The tile's worst setup path is an input held to the 670 ps partition budget
(``cfg_proj[22]``, in both databases), and its worst hold path is the input
``rd_addr[2]`` at FF. The merge's worst setup path is the input
``rd_data[82]``, and the top's runs from ``adj_ready``. In place, every path
that crosses a partition boundary keeps at least +152.1 ps of setup at SS
(+149.2 ps in the ECO database, both from the top into ``u_tile3``) and
+44.9 ps of hold at FF (from ``u_merge`` into the top). Flat, the worst setup
path lies inside the tiles, from the bucket table to the prefix sum in the
frozen database and from the list registers to the result word in the ECO
database. The worst hold paths of the merge, the top and flat timing are scan
hops between gated FIFO entries.

Clocks
======

Insertion delay of each level
-----------------------------

Each partition has its own clock tree, and the top's tree reaches a
partition's clock pin earlier than the top's own registers by the partition's
insertion delay. Every figure below is the late arrival of the rising clock
edge at a pin, counted from the level's clock port with the constraints'
derates, in func mode. The figures come from the clock figures of the
project's timing checks (``make clock-figures``) on the layout of release
1.1, the frozen database. The registers include those behind clock gates,
each counted at its own clock pin after the gate, and the tile's 32 spare
flops. The SRAMs' clock pins are given apart. The figures of each level
alone are given in the following table.

===============  ============  ======  =========  ===========  =========  =========
Level            Clock         Corner  Registers  Range (ps)   Mean (ps)  Skew (ps)
===============  ============  ======  =========  ===========  =========  =========
``lsh_tile``     ``clk``       SS      5,738      238.3-262.6  243.6      24.3
``lsh_merge``    ``clk``       SS      5,108      208.3-220.4  215.4      12.1
``lsh_builder``  ``clk``       SS      2,323      382.7-401.9  389.7      19.1
``lsh_builder``  ``ring_clk``  SS      441        230.9-242.1  237.8      11.2
``lsh_tile``     ``clk``       FF      5,738      142.8-159.8  148.0      17.0
``lsh_merge``    ``clk``       FF      5,108      119.3-128.2  124.4      8.9
``lsh_builder``  ``clk``       FF      2,323      215.1-227.2  219.3      12.0
``lsh_builder``  ``ring_clk``  FF      441        145.0-152.7  149.4      7.7
===============  ============  ======  =========  ===========  =========  =========

The tile's SRAM clock pins, each behind its own gate, are reached at 276.0
to 290.4 ps at SS and 161.4 to 173.0 ps at FF, later than every register of
the tile. The sign-off's own clock figures take the midpoint of the early and
the late arrival at each register, which leaves out most of the derate
(section "Timers"). Its mean arrivals at SS are 226.2 ps for the tile, 195.7
ps for the merge, 367.4 ps for the top's ``clk`` registers and 233.4 ps for
``ring_clk``. Its register skews are 23.9, 8.4 and 16.6 ps for the tile, the
merge and the top's ``clk``. It also limits the spread of port registers, the
largest distance of a port register's arrival from the mean, to 5% of the
period (44.6 ps). At SS the spread is 19.6 ps for the tile, 2.7 ps for the
merge, and 3.4 ps and 6.4 ps for the top's ``clk`` and ``ring_clk`` ports.

Flat latencies and skew
-----------------------

Flat timing reads the three levels' netlists and parasitics together. The
latency at each partition's clock pin is given in the following table, for
the top alone against the partitions' views and flat.

============  ========  ========  ========  ========
Pin           Alone SS  Flat SS   Alone FF  Flat FF
============  ========  ========  ========  ========
u_tile0/clk   112.8     113.1     67.0      67.4
u_tile1/clk   112.4     112.7     66.6      67.0
u_tile2/clk   112.6     113.0     65.6      66.0
u_tile3/clk   114.6     114.9     67.5      67.9
u_merge/clk   199.1     191.3     112.6     106.4
============  ========  ========  ========  ========

The arrivals of ``clk`` at the registers and SRAM clock pins of each place,
flat, are given in the following table. The top's registers give the same
figures as alone, and so does ``ring_clk``.

===============  ======  ===========  =========  =========  ===========
Registers        Corner  Range (ps)   Mean (ps)  Skew (ps)  SRAMs (ps)
===============  ======  ===========  =========  =========  ===========
top              SS      382.7-401.9  389.7      19.1
``u_tile0``      SS      347.0-371.3  352.3      24.3       384.7-399.1
``u_tile1``      SS      346.4-370.7  351.7      24.3       384.1-398.5
``u_tile2``      SS      346.6-370.9  351.9      24.3       384.3-398.7
``u_tile3``      SS      349.3-373.6  354.6      24.3       387.0-401.4
``u_merge``      SS      379.9-392.0  387.0      12.1
all 30,383       SS      346.4-401.9  361.2      55.5       384.1-401.4
top              FF      215.1-227.2  219.3      12.0
``u_tile0``      FF      208.7-225.7  213.9      17.0       227.3-238.9
``u_tile1``      FF      208.2-225.2  213.4      17.0       226.8-238.4
``u_tile2``      FF      207.1-224.1  212.3      17.0       225.6-237.3
``u_tile3``      FF      209.5-226.5  214.7      17.0       228.1-239.8
``u_merge``      FF      222.2-231.1  227.3      8.9
all 30,383       FF      207.1-231.1  216.3      24.0       225.6-239.8
===============  ======  ===========  =========  =========  ===========

At SS the mean arrivals of the tiles' registers lie between 351.7 ps
(``u_tile1``) and 354.6 ps (``u_tile3``), against 387.0 ps for ``u_merge``
and 389.7 ps for the top's own registers. The top's tree therefore reaches
the merge's registers within 3 ps of its own and the tiles' registers 35 to
38 ps earlier, and the tiles' SRAM clock pins (384.1 to 401.4 ps) within the
range of the top's registers. At FF the tiles' registers are 5 to 7 ps earlier
than the top's and the merge's 8 ps later. Each copy keeps its own skew. Flat
timing covers these offsets on every path that crosses a boundary, with the
worst crossings given in section "Worst slack".

Each SRAM's clock pin is compared with the registers that drive its address,
data and enable pins and with the registers that its read data reaches. The
following table gives the register's arrival less the SRAM's at SS, for the
tile alone. Flat, every copy shows the same offsets.

=================================  ==========  ==============  ==============
SRAM                               Clock (ps)  Drivers (ps)    Fed (ps)
=================================  ==========  ==============  ==============
u_arrival.u_bank.u_macro           280.0       -40.5 to -26.8  -39.2 to -35.8
u_result.bank[0].u_sram.u_macro    287.7       -47.6 to -25.1  -42.0 to -40.4
u_result.bank[1].u_sram.u_macro    276.0       -35.9 to -13.4  -30.3 to -28.7
u_sorted.bank[0].u_sram.u_macro    290.4       -50.9 to -47.2  -48.3 to -46.2
u_sorted.bank[1].u_sram.u_macro    290.3       -50.7 to -47.1  -48.2 to -46.1
=================================  ==========  ==============  ==============

Every SRAM is clocked 13 to 51 ps after the registers around it. These paths
lie inside the tile, and its sign-off times them with these offsets.

The ECO database's clock figures are given in section "Late change", and
those of the fixed database in section "Distance cut".

Clock gates
-----------

Every SRAM and every register group that loads on few cycles is clocked
through a clock gate, the kit's ICG cell (Chital-LSH Specification, section
"Gated clocks"). The gates of each level are given in the following table,
counted in the final netlists.

===============  ==============  ======================  =========  ==================
Level            SRAM gates      Register gates          Gated      Registers on
                                                         registers  the free clock
===============  ==============  ======================  =========  ==================
``lsh_tile``     5 ``ICGx4``     58 ``ICGx1``            4,329      1,409
``lsh_merge``    none            28 ``ICGx1``            5,025      83
``lsh_builder``  none            17 ``ICGx1``            1,861      462 and 441 on
                                                                    ``ring_clk``
===============  ==============  ======================  =========  ==================

All gates take the LVT cell. Each SRAM's gate is enabled by the macro's chip
enable and stands beside the macro's clock pin, where the floorplan fixes it.
A register gate's enable is its group's load condition, and the gate stands
among its registers. The valid bits, pointers and counters that control the
gated groups stay on the free clock, and so do registers with a synchronous
reset unless the reset is part of the enable. In all the builder holds 297
gates, 20 of them for its SRAMs.

The test enable of every gate is ``scan_en``, which the project's floorplan
check traces from the port to all 63, 28 and 17 gates. In shift mode
``scan_en`` is 1 and holds every gate open, so every flop is clocked while the
chains shift. In func mode ``scan_en`` is held at 0 by case analysis, and each
enable is timed against its gate's clock pin by the gate cell's own setup and
hold checks. The sign-off runs time the enable of every gate at every corner.
The worst of these checks are given in the following table, from the
sign-off's timing tables of the frozen database. The ECO tile gives the same
figures within 0.5 ps.

===============  =====  ===============  =============
Level            Gates  Setup at SS      Hold at FF
===============  =====  ===============  =============
``lsh_tile``     63     +260.7 ps        +89.4 ps
``lsh_merge``    28     +327.3 ps        +83.7 ps
``lsh_builder``  17     +132.9 ps        +92.6 ps
===============  =====  ===============  =============

For the chip nothing changes at integration. The gates are inside the macro
and need no enable, constraint or test signal beyond the ports of the
Chital-LSH Interface Specification, which already drives ``scan_en`` in
shift. The timing views are written with the clocks propagated through the
gates, so the views, the netlists and the parasitics include them, and the
top's tree is balanced against the partitions' views with the gates in place.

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

The resets that power-up needs, the events that a commit reaches and the
rules for a stopped ``ring_clk`` are given in the Chital-LSH Interface
Specification, sections "Resets and defaults", "Commit" and "Controls". A
host that wants to keep R feeds ``ring_out`` back to ``ring_in`` for 236
shifts. The core reset ``rst_n`` must be low for at least 16 ``clk`` cycles,
and ``hit_ready`` rises within 16 ``clk`` cycles after it rises. Both resets
may be asserted together.

Scan
====

Every flop of the function is a scan flop, and the chains are stitched in the
layout. The builder has 23 chains on the west-edge ports ``scan_in[22:0]`` and
``scan_out[22:0]``. The chains are given in the following table, with the
lengths and polarities measured by the project's scan shift check on the
layout of release 1.1. The
tile's spare flops have no scan input and lie on no chain.

==========  ===============  ============  ================  ==========
Bits        Owner            Clock         Flops per chain   Polarity
==========  ===============  ============  ================  ==========
4k, 4k+2    ``u_tile``\ *k*  ``clk``       1,426             true
4k+1, 4k+3  ``u_tile``\ *k*  ``clk``       1,427             inverted
16 to 19    ``u_merge``      ``clk``       1,277             inverted
20          top              ``clk``       1,161             inverted
21          top              ``clk``       1,162             true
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
The project's scan shift check shifts every chain in this way in the final
netlists.

Power
=====

Grid and hookup
---------------

The builder has one supply, VDD with VSS. The grids of the levels and their
joints are given in the following table, from the power grid scripts of the
layout flow, which release 1.1 leaves as they were.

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

Power in the window
-------------------

Power is judged at TT in the specification's window, the testbench's
``workload`` run with seed 1 from ``traffic_start_ns`` to
``traffic_end_ns`` (4,905 to 12,999 ns), which holds eight back-to-back
events of 256 hits (Chital-LSH Specification, section "Power"). The power of
each level in that window is given in the following table, from the whole
sign-off runs on the layout of release 1.1. The builder's figure counts each
partition with the power of its own run.

===============  ===========  ===========  ===========
Level            Frozen (mW)  ECO (mW)     Limit (mW)
===============  ===========  ===========  ===========
``lsh_tile``     33.50        33.55
``lsh_merge``    2.93         2.93
``lsh_builder``  139.13       139.31       179
===============  ===========  ===========  ===========

The top's own cells draw the remaining 2.18 mW of the frozen builder. The
SRAMs' fixed estimate accounts for 74 mW of the builder's power. The power of
the builder by group, summed over its four tiles, the merge and the top's own
cells by the project's power breakdown script, is given in the following
table for release 1.0.1 and release 1.1 in the same window (Runs, section
"Release 1.1").

=====================  ===========  ===========
Group                  1.0.1 (mW)   1.1 (mW)
=====================  ===========  ===========
SRAM clock pins        60.57        16.56
SRAMs' fixed estimate  74.00        74.00
flops                  43.11        19.04
clock gates            0.00         0.34
clock tree             14.62        9.04
combinational          15.52        17.46
leakage                2.72         2.71
total                  210.54       139.13
=====================  ===========  ===========

IR drop
-------

The static IR limit is 3% per rail, split into 1% inside each partition and
2% in the top, and the drops of the levels add. The drops are given in the
following table. They come from the whole sign-off runs at TT with the
workload activity, on the layout of release 1.1. The sum is that
of the project's IR sum check (``make ir-sum`` and ``make eco-ir-sum``) on
the same reports, which adds the top's drop to the worse partition's.

===============  ==========  ==========  ==========  ==========  ===========
Level            Frozen VDD  Frozen VSS  ECO VDD     ECO VSS     Limit
===============  ==========  ==========  ==========  ==========  ===========
``lsh_tile``     0.363%      0.441%      0.331%      0.404%      1%
``lsh_merge``    0.191%      0.204%      0.191%      0.204%      1%
``lsh_builder``  0.553%      0.635%      0.553%      0.636%      2%
sum              0.915%      1.075%      0.884%      1.039%      3%
===============  ==========  ==========  ==========  ==========  ===========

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
                 Each SRAM's clock gate stands 2.5 um from the macro, beside its
                 clock pin.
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
tie cells are dont_touch. The spare flops are clocked from ``clk``, on the
free clock, and belong to the tile's clock tree, so the tile's clock figures
count 5,738 registers. The ECO uses 18 spares from the strip (17 ``INVx1``
and one ``NOR2x1``), 6 of them as LVT cells, and leaves 398.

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
inventory on the layout of release 1.1.

==============  ===========  ==========  ==========  ==========
Cell            Strip, used  Strip free  Grid, used  Grid free
==============  ===========  ==========  ==========  ==========
``DFFHQNx1``    0            22          0           10
``NAND2x1``     0            44          0           20
``NOR2x1``      1            43          0           20
``AOI21x1``     0            22          0           10
``OAI21x1``     0            22          0           10
``AOI22x1``     0            22          0           10
``AO22x1``      0            22          0           10
``INVx1``       17           27          0           20
``BUFx2``       0            22          0           10
``TIELOx1``     0            22          0           10
all             18           268         0           130
==============  ===========  ==========  ==========  ==========

So 398 spares stay free in each tile, 268 in the strip beside the result
banks and 130 over the logic, 32 of them tie cells. The used spares are
cells of ``spare_g00``, ``spare_g01``, ``spare_g14`` to ``spare_g19`` and
``spare_g30``, all in the strip. Six of them are LVT cells. The ECO took the
inverters of ``spare_g16`` and ``spare_g18`` and one of ``spare_g30`` as
``INVx1`` LVT, and the repair after its route resized the ``NOR2x1`` of
``spare_g18`` to LVT. The inverters are the scarcest free cell of the strip,
with 27 of its 44 left.

The stage reports (``reports/*_summary.rpt``) count a used spare as a
function cell: ``spare_cells`` gives the free spares and tie cells, 398 in
the ECO tile, and ``spare_cells_used`` the 18 used ones. The used spares keep
their names and places, and all but the six LVT cells keep their cell types.

Late change
===========

Change
------

The late change replaces the saturating linear distance code by a monotonic
code with a 4-bit exponent and a 4-bit mantissa (Chital-LSH Specification,
section "Distance code"). It is an ECO on the routed, signed-off tile of
release 1.1 and changes the tile's distance encoder. One round of repair on
the extracted wires after the ECO's route resizes a few cells of the frozen
tile as well. The changes are given in the following table, from the ECO's
change list, its log and the sign-off's ``frozen`` check of the changed tile.

==========================  ======  =========================================
Change                      Count   Cells
==========================  ======  =========================================
cells added                 677     558 encoder gates, 116 input buffers,
                                    3 repair buffers
spare cells used            18      taken from the strip, 5 of them as LVT
                                    inverters
cells removed               310     old encoder gates and repair buffers
cells resized               5       by the repair after the route, one of them
                                    a used spare
cells moved                 0
nets rerouted               869     by the ECO's route
nets routed again           12      after the repair
==========================  ======  =========================================

The sign-off's ``frozen`` check counts 10 resized cells, which are the five
above and the five spares taken as LVT inverters, and 1,324 rerouted nets by
its own comparison of the two layouts. It finds 0 changes of ports, pins, pin
order, outline, placement and clock tree beyond the removed cells. The tile's
LEF is byte-identical to the frozen one. The top takes the changed tile's
views as they stand, so its own layout (its DEF) is byte-identical to the
frozen top's, which ``make eco-top-layout-check`` checks. The merge is
unchanged.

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

The sign-off figures of the changed tile and top are compared with the frozen
ones in the following table, from the whole sign-off runs of both databases.
Both tiles and both tops give SIGNOFF PASS, and the top's slack is the same
in both (section "Worst slack").

===============================  ===========  ===========
Figure                           Frozen       ECO
===============================  ===========  ===========
tile setup slack, func SS        +10.2 ps     +7.7 ps
tile hold slack, func FF         +7.4 ps      +8.1 ps
tile clock skew                  23.9 ps      23.9 ps
tile spread of port registers    19.6 ps      19.4 ps
tile placed cells                29,158       29,525
tile cell area                   4,679.9 um2  4,715.4 um2
tile wire length                 207,067 um   213,798 um
tile power in the window, TT     33.50 mW     33.55 mW
builder power in the window, TT  139.13 mW    139.31 mW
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
tile alone       SS      238.5-262.8  244.0      24.3       280.2-291.0
``u_tile0``      SS      347.2-371.5  352.7      24.3       388.8-399.7
``u_tile1``      SS      346.6-370.9  352.1      24.3       388.3-399.1
``u_tile2``      SS      346.8-371.1  352.2      24.3       388.4-399.3
``u_tile3``      SS      349.5-373.8  355.0      24.3       391.1-402.0
all 30,383       SS      346.6-401.9  361.5      55.3       388.3-402.0
tile alone       FF      143.2-160.0  148.3      16.7       164.3-173.2
``u_tile0``      FF      209.1-225.9  214.2      16.7       230.2-239.1
``u_tile1``      FF      208.6-225.4  213.7      16.7       229.7-238.6
``u_tile2``      FF      207.5-224.2  212.5      16.7       228.5-237.4
``u_tile3``      FF      209.9-226.7  215.0      16.7       231.0-239.9
all 30,383       FF      207.5-231.1  216.5      23.6       228.5-239.9
===============  ======  ===========  =========  =========  ===========

The tile's registers are reached 0.2 to 0.4 ps later than in the frozen
tile. The clock pin of ``u_result.bank[1]`` moved from 276.0 to 281.7 ps at
SS, and its registers now lie -37.5 to -19.0 ps from it on the driving side
and -35.8 to -34.2 ps on the side they feed. The other SRAMs moved by less
than 1 ps at SS. Flat, the worst crossings are +149.2 ps for setup at SS,
from the top into ``u_tile3``, and +44.9 ps for hold at FF, from ``u_merge``
into the top.

Distance cut
============

Fix
---

The distance cut writes every entry whose code has an exponent of 11 or more
as an empty entry (Chital-LSH Specification, section "Distance cut"). It is
made in metal alone on the routed changed tile of release 1.1, whose base
layers are treated as built. The cut takes 138 free spares of the strip
beside the result banks, and 244 nets are routed again on M1 to M4 with vias
V1 to V3. No cell is added, removed, moved or resized, and no wire or via
from V4 up changes. The sign-off's ``frozen`` check of the fixed tile
compares it with the changed tile's final DEF. It counts 0 cells added,
removed, resized or moved and 244 rerouted nets, and finds 0 changes of
ports, pins, pin order, outline, base layers, clock tree and the layers V4,
M5, V5 and M6. The top takes the fixed tile's views as they stand, so its
layout (its DEF) is byte-identical to the frozen top's, which ``make
metal-top-layout-check`` checks, and its netlist and SPEF are those of the
ECO database's top. The merge is unchanged. The spares, nets and routing of
the fix are given in the run record "Distance cut as a metal-only fix
(release 1.2)".

Fixed database
--------------

The fix's results are in ``build/metal``. The views of the fixed tile (GDS,
LEF, Liberty at SS, TT and FF, netlist and SPEF) are in
``build/metal/lsh_tile``, the top's layout, netlist and SPEF in
``build/metal/lsh_builder``, and ``build/metal/lsh_merge`` links to the
frozen merge. ``make handoff-metal`` writes the fixed database from them to
``build/handoff/metal``, beside the frozen and ECO databases and with the
same file names. As with the ECO database, a chip team integrates the fixed
database as a whole. The hand-off compares the fixed tile's and the fixed
top's LEFs with the frozen ones, obstructions left out, and fails on any
difference in outline or pins, supply pins included.

The sign-off figures of the fixed tile and top are compared with those of
the frozen and ECO databases in the following table, from the whole sign-off
runs of the three databases (``lsh_tile_metal`` and ``lsh_builder_metal``
for the fixed one).

===============================  ===========  ===========  ===========
Figure                           Frozen       ECO          Fixed
===============================  ===========  ===========  ===========
tile setup slack, func SS        +10.2 ps     +7.7 ps      +6.2 ps
tile hold slack, func FF         +7.4 ps      +8.1 ps      +7.1 ps
tile clock skew                  23.9 ps      23.9 ps      24.3 ps
tile spread of port registers    19.6 ps      19.4 ps      19.7 ps
tile placed cells                29,158       29,525       29,525
tile cell area                   4,679.9 um2  4,715.4 um2  4,715.4 um2
tile wire length                 207,067 um   213,798 um   218,594 um
tile power in the window, TT     33.50 mW     33.55 mW     33.57 mW
builder power in the window, TT  139.13 mW    139.31 mW    139.41 mW
tile DRC and router violations   0            0            0
===============================  ===========  ===========  ===========

The fixed tile's worst setup path is still the input ``cfg_proj[22]``, held
to the 670 ps partition budget, and its worst hold path the input
``rd_addr[2]`` at FF. Both slacks move because the port budgets count from
the register nearest the sign-off's mean clock arrival, which in the fixed
tile is another register, reached 1.4 ps later at SS and 0.8 ps earlier at
FF. The cell count and area are those of the ECO tile, since the spares were
placed cells before the fix, and the wire length grows with the fix's route.
The fixed tile's run passes the ``frozen``, ``slack``, ``clocks``,
``power``, ``ir``, ``drc``, ``lvs`` and ``equiv`` checks of its sign-off.
The fixed top's run gives the frozen top's slack (+64.3 ps of setup at SS
and +10.4 ps of hold at FF) and passes its own ``slack``, ``clocks``,
``power``, ``ir``, ``drc`` and ``lvs`` checks. The builder's power grows by
0.10 mW, which is the growth of its four tiles.

The fixed tile's clock tree is the changed tile's, which the sign-off's
``frozen`` check keeps. In the two final DEFs the tile's 480 clock buffers
and 63 clock gates have the same cells and places, and its 544 clock nets
(``clk``, the 480 ``clknet`` nets and the 63 gated clocks) the same
connections and wiring. The extraction still gives 73 of these nets more
capacitance, 9.1 fF in all, as the fix's new M1 to M4 wires run near them.
The layout tool's late arrivals of the fixed tile alone (the level timing of
``checks/flat_timing.tcl``, as ``make clock-figures`` runs it) are given in
the following table beside those of the ECO tile.

============  ======  ===========  =========  =========  ===========
Tile          Corner  Range (ps)   Mean (ps)  Skew (ps)  SRAMs (ps)
============  ======  ===========  =========  =========  ===========
ECO           SS      238.5-262.8  244.0      24.3       280.2-291.0
fixed         SS      238.5-263.2  244.1      24.7       280.2-291.1
ECO           FF      143.2-160.0  148.3      16.7       164.3-173.2
fixed         FF      143.3-160.2  148.3      16.9       164.5-173.2
============  ======  ===========  =========  =========  ===========

The ends of the register range, the mean, the skew and every SRAM clock pin
move by 0.4 ps at most, so the ECO database's clock figures (section "ECO
database") hold for the fixed database within that margin. Flat timing on the
fixed database gives +8.1 ps of setup at SS and +8.6 ps of hold at FF; the
flat clock figures were not run on it for these notes.

Write data into the result banks
--------------------------------

The cut lies on the paths from the registered word and the write address
into the 128 write data pins of the two result banks. Their worst slack
before and after the fix is given in the following table, from the fix's
stage reports (``reports/metal_before.rpt`` and
``reports/metal_after.rpt`` of the fixed tile), timed by the layout tool on
the extracted wires with the derates in.

==========  =====  ===========  ==========
Scene       Check  Before (ps)  After (ps)
==========  =====  ===========  ==========
func, SS    setup  +426.8       +26.0
func, FF    hold   +31.0        +50.4
shift, SS   setup  +9,534.0     +9,133.2
shift, FF   hold   +31.0        +50.4
==========  =====  ===========  ==========

The worst setup path after the fix runs from a code bit register through
its hold buffer, the entry's cut select and an ID bit's ``AO22x1`` spare into
``u_result.bank[0]``. The select paths keep +26.0 ps of setup at SS and
+60.7 ps of hold at FF, and the own ID paths from the write address registers
+26.0 ps and +50.4 ps. These paths end at SRAM pins, so their slack is an
estimate like all timing into the macros (section "Estimates and limits").

Spares free after the fix
-------------------------

``make spare-inventory`` writes the fixed tile's count to
``build/metal/lsh_tile/reports/spare_inventory.rpt``, with the rules of
section "Spares free after the late change". Of the strip's 286 spares, 156
are used, 18 by the late change and 138 by the fix, and 130 stay free: 22
each of ``DFFHQNx1``, ``AOI21x1`` and ``TIELOx1``, 18 ``OAI21x1``, 15
``INVx1``, 12 ``AOI22x1``, 11 ``NOR2x1``, 8 ``BUFx2`` and no ``AO22x1`` or
``NAND2x1``. The grid's 130 spares are all free, so 260 spares stay free in
each tile. The run record "Distance cut as a metal-only fix (release 1.2)"
gives the inventory by type and the used cells.

Four-lane derivative
====================

Derivative
----------

The four-lane derivative is a new mask set of the round tile with
``LANES`` = 4 and the function of the fixed tile (Chital-LSH Specification,
section "Four-lane derivative"). It drops into the same slot of the same
top: outline, ports, pins and pin order are the frozen tile's, and its LEF
gives them exactly (``make l4-frame-check``). The merge is reused as built,
and the top's layout (its DEF) is byte-identical to the frozen top's
(``make l4-top-layout-check``). A 256-hit event takes 768 cycles at the
pins, against 1,024 with the released tile, and the interface, the
protocols and the registers do not change.

Four-lane database
------------------

The derivative's results are in ``build/l4``: the tile's views in
``build/l4/lsh_tile``, the top's layout, netlist and SPEF in
``build/l4/lsh_builder``, and ``build/l4/lsh_merge`` links to the frozen
merge. ``make handoff-l4`` writes the database to ``build/handoff/l4``, with
the same file names as the other three, and compares both LEFs with the
frozen ones. The derivative's chains hold 1,532 and 1,533 flops on the same
four scan ports of each tile. The timing and power of the derivative are
given in the following table.

==============================  ============================================
Figure                          Four-lane database
==============================  ============================================
tile setup at SS, hold at FF    +10.0 ps, +7.6 ps (sign-off)
top setup at SS, hold at FF     +64.3 ps, +10.4 ps (sign-off)
flat setup at SS, hold at FF    +15.4 ps, +8.6 ps (``make l4-flat-timing``)
tile registers' mean arrival    348.1 ps at SS (frozen tile 352.3 ps)
power in the window             153.76 mW: tiles 36.90 mW each, merge
                                3.69 mW, top's own 2.47 mW (sign-off)
worse IR drop                   tile 0.54%, top 0.70% (sign-off)
==============================  ============================================

The power and IR figures come from the sign-off runs of ``lsh_tile_l4``,
``lsh_merge_l4`` and ``lsh_builder_l4`` on the four-lane workload. The top
counts each partition with the power of its own four-lane run, the merge's
included, whose window is shorter than in the merge's own sign-off run.

1.2 GHz grade
=============

Grade
-----

The 1.2 GHz grade runs the four-lane derivative's function with ``clk`` at
833.33 ps, 30 times the bunch-crossing clock; ``ring_clk``, scan shift and
the I/O budgets in nanoseconds do not change. The tile and the merge are
synthesized for the new period and laid out anew in their frozen frames, and
both LEFs give the frozen outlines and pins exactly
(``make g1200-frame-check``). The top's layout (its DEF) is byte-identical to
the frozen top's (``make g1200-top-layout-check``). A 256-hit event takes 768
cycles, 640 ns, and the interface, the protocols and the registers do not
change. The partitions' views are written with 223 ps inside each port and
610 ps outside.

1.2 GHz database
----------------

The grade's results are in ``build/g1200``: the tile's and the merge's
layouts and views in ``build/g1200/lsh_tile`` and ``build/g1200/lsh_merge``,
the top's layout, netlist and SPEF in ``build/g1200/lsh_builder``, and the
grade's constraints in ``build/g1200/src/constraints``. ``make handoff-g1200``
writes the database to ``build/handoff/g1200``, with the same file names as
the other four and the SDC of the grade, and compares the LEFs of all three
levels with the frozen ones. The timing and power of the grade are given in
the following table.

==============================  ============================================
Figure                          1.2 GHz database
==============================  ============================================
tile setup at SS, hold at FF    +9.6 ps, +10.7 ps (sign-off)
merge setup at SS, hold at FF   +11.4 ps, +7.1 ps (sign-off)
top setup at SS, hold at FF     +4.7 ps, +10.4 ps (sign-off)
flat setup at SS, hold at FF    +22.1 ps, +7.0 ps (``make g1200-flat-timing``)
power in the window             164.59 mW: tiles 39.47 mW each, merge
                                4.07 mW, top's own 2.64 mW (sign-off)
worse IR drop                   tile 0.43%, merge 0.16%, top 0.75%
                                (sign-off)
==============================  ============================================

The top's least setup slack is on ``adj_ready`` into the output stage,
behind its 400 ps input delay. The grade's merge registers are clocked about
57 ps after the tiles' at SS, against about 39 ps in the derivative.

Timers
======

Two timers give the timing figures of these notes. The sign-off command times
each level with its own timer on its own extraction of the layout. The
project's checks (``make flat-timing``, ``make clock-figures`` and
``make worst-paths``) time it with the layout tool on the SPEF of the layout
flow, which is also the hand-off SPEF. Both read the level's constraints with
the clocks propagated, and both derate cells and nets by 0.95 early and 1.05
late, on the clock paths as well.

Clock arrivals
--------------

The two timers report different figures for a clock arrival. The project's
clock figures give the late arrival at each register, which carries the late
derate. The sign-off's clock latency and register skew, and the mean arrival
from which the port budgets count, take the midpoint of the early and the
late arrival at each register. The midpoint leaves out most of the derate. It
also leaves out half of the spread between early and late that remains
without a derate, because the early search loads each net with the low end
of the kit's pin capacitance ranges, about three quarters of the nominal
value. The clock figures of section "Clocks" lie 17 to 22 ps above the
sign-off's for ``clk`` for this reason, and not because the timers differ.

The figures below come from runs on the frozen database of release 1.1. The
layout tool loaded each level's ``6_final.odb`` and ``6_final.spef`` with
``checks/flat_timing.tcl``, as ``make clock-figures`` does, and read the early
and the late arrival of the rising clock edge at every register that the clock
figures count. The loading part of the sign-off's saved timing script of each
level (``timing/func/SS/sta.tcl`` in its run folder) was run again up to the
end of its constraints, on the sign-off's own layout export and SPEF, and
gives the sign-off's recorded clock latency to 0.1 ps. For the tile at SS, one
setting was changed at a time in the layout tool's session. The mean arrivals
of the tile's 5,738 registers are given in the following table.

==============================================  =========  =============
Session                                         Late (ps)  Midpoint (ps)
==============================================  =========  =============
layout tool, as the clock figures               243.6      224.1
layout tool, late clock derate 1.0              232.0      218.3
layout tool, early and late clock derate 1.0    232.0      223.7
layout tool, the sign-off's SPEF                245.7      226.2
sign-off                                        245.8      226.2
==============================================  =========  =============

The late mean lies 19.5 ps above the midpoint, and still 8.3 ps above it
with the clock derates at 1.0. Setting the clock derates to 1.0 moves the
late mean by 11.6 ps but the midpoint by only 0.4 ps, and leaves the late
mean 5.8 ps above the sign-off's figure. The figures agree once the layout
tool's midpoint is read, and the remaining 2.1 ps are the parasitics. With
the sign-off's SPEF, the layout tool gives the sign-off's early and late
arrivals within 0.1 ps, in the means and at each of the three registers and
five SRAM clock pins that were compared. Over the tile's 480 clock nets, the
sign-off's extraction gives a median of 10% less capacitance and 2% more
resistance than the layout flow's, and its arrivals are later.

The mean arrivals of every level at SS are given in the following table, in
ps. The last column reads the sign-off's SPEF in the layout tool's session.

===============  ============  ===========  ===========  ===========  ============
Level            Clock         Layout tool  Layout tool  Sign-off     Layout tool,
                               late         midpoint     midpoint     sign-off SPEF
===============  ============  ===========  ===========  ===========  ============
``lsh_tile``     ``clk``       243.6        224.1        226.2        226.2
``lsh_merge``    ``clk``       215.4        196.9        195.7        195.7
``lsh_builder``  ``clk``       389.7        363.1        367.4        367.3
``lsh_builder``  ``ring_clk``  237.8        222.1        233.4        233.4
===============  ============  ===========  ===========  ===========  ============

On the same figure the timers differ by 1.2 to 4.3 ps for ``clk`` and by
11.3 ps for ``ring_clk``. For ``ring_clk`` this cancels most of the
difference between the late arrival and the midpoint, which is why the clock
figures and the sign-off lie only 4 ps apart there. At FF the late mean lies
9.5 to 14.1 ps above the midpoint, and the two midpoints differ by 0.8 to
3.1 ps for ``clk`` and 8.7 ps for ``ring_clk``.

The worst setup slacks of the levels alone at SS also differ by the
parasitics. The layout tool gives +9.8, +9.7 and +61.7 ps for the tile, the
merge and the top, against the sign-off's +10.2, +10.3 and +64.3 ps. With
the sign-off's SPEF it gives the merge's and the top's figures within
0.1 ps. The tile's worst path is a port path, whose slack also moves with the
register that its budget counts from, and the two timers pick different
registers near the mean. The hold slacks at SS differ by 0.4 ps at most.

Sources of the tables
---------------------

The timer and the figure behind each table of timing or clock figures are
given in the following table. A late arrival carries the derate. A midpoint
leaves out most of it. Every slack carries the derate in both timers.

================================================  ===========  ==========================================
Section and table                                 Timer        Figure
================================================  ===========  ==========================================
Top ports, Partition ports                        none         budgets of the constraints, counted from
                                                               the register nearest the sign-off's mean
Worst slack, the levels                           sign-off     slack, derate in
Worst slack, flat                                 layout tool  slack, derate in
Insertion delay of each level                     layout tool  late arrival, derate in
Flat latencies and skew, partition clock pins     layout tool  late arrival, derate in
Flat latencies and skew, registers and SRAMs      layout tool  late arrival, derate in
Flat latencies and skew, SRAMs and registers      layout tool  difference of late arrivals, derate in
Clock gates                                       sign-off     slack, derate in
ECO database, sign-off figures                    sign-off     slacks with the derate in, clock skew and
                                                               spread of port registers from midpoints
ECO database, clock figures                       layout tool  late arrival, derate in
Fixed database, sign-off figures                  sign-off     slacks with the derate in, clock skew and
                                                               spread of port registers from midpoints
Fixed database, clock figures                     layout tool  late arrival, derate in
Write data into the result banks                  layout tool  slack, derate in
================================================  ===========  ==========================================

The sign-off figures quoted in the text of section "Insertion delay of each
level" are midpoints.

Open items
==========

The layouts of release 1.3.1 give SIGNOFF PASS at all ten sign-off
configurations of the frozen, ECO, fixed and four-lane databases, and pass
the release bars of all ten, with nothing pending. Flat timing, scan shift
through all 23 chains, read latency, the four-state runs, the IR sums, the
floorplan, scan, spare, macro column and SLVT checks, the ECO's exception
list, the four-lane schedule bench, and the LEF frame and top layout checks
of the three changes pass on the four databases. ``make handoff`` wrote the
views of the four databases to ``build/handoff``. The following items
remain open.

* The derivative's chains hold 1,532 and 1,533 flops, against the
  specification's "about 1,500", because its 6,130 flops stand on the
  tile's four frozen scan ports.

* Ten mutants survive the sign-off's mutation runs, two in the tile, two in
  the merge and six more at the top, all above the mutation limits. None
  changes what the ports show under the interface protocol, and the
  sign-off testbench sees only the ports. Applied by hand, five of them trip
  the protocol checks that ``make bench`` binds into the design, and a
  sixth fails the tile's unit testbench. The checks are listed in the
  following table.

  ==========================  ==============================================  ====================================
  Check                       Rule                                            Mutant it catches
  ==========================  ==============================================  ====================================
  ``lsh_read_port_check``     the tile's read data register loads only two    read port valid bit reset to 1
                              edges after ``rd_en``
  ``lsh_clock_gate_check``    a gated clock rises only while its clock is     merge FIFO entry gate clocked on the
                              high                                            falling edge
  ``lsh_sorted_bank_check``   a sorted bank is written only while the sort    sorted bank write enable stuck at 1
                              runs
  ``lsh_capture_check``       each status load answers a capture request      capture request that never closes
                              made since the load before
  ``lsh_adj_output_check``    the pin register loads only when a word is      output word gate opened on more
                              taken or shown                                  cycles
  ``lsh_config_copy_check``   a core copy loads only values that have held    commit edge detector passing the
                              for two ``clk`` edges                           level
  ==========================  ==============================================  ====================================

  The capture check needs a status capture before a ring reset. The
  top-level testbench is a locked file of the specification and makes no
  such sequence, so that mutant survives ``make bench`` too, with the check
  ready for a run that makes it. The tile's own 256th-hit test is redundant with the
  top's, which ends every event there, and the tile's unit testbench
  catches it with events that end only at their 256th hit. Three more
  survive every bench. A window lane's busy bit without its reset takes the
  reset value of the stage before at the second reset edge, and every reset
  lasts at least 16 cycles. The merge's read address reset value reaches no
  macro pin or output, because the tiles use the address only with
  ``rd_en`` and every read loads it first. The merge's event queue has a
  term that only a third pending event reaches, which the protocol
  excludes. The testbench binds a check that no such event occurs, and it
  never fires. So four survive every bench.
* The strip of the fixed tile has no free ``AO22x1`` or ``NAND2x1`` left
  for a later metal-only fix. Its remaining gates are given in section
  "Spares free after the fix", and the grid's ten free ``AO22x1`` stand 40
  to 130 um from the word registers.
* The cut's gates drive only the banks' write data pins, which no scan flop
  observes, so they are covered by the functional runs and not by the scan
  test, as the banks' own inputs are, and no tester pattern is written for
  them. In scan capture, a read data valid bit shifted in as 1 makes the
  read data registers take a macro word that the shift left undefined.
  Masking those registers is left to the test program.
* Timing through the SRAMs and the SRAMs' power, with the power and IR
  figures that include it, remain estimates until the macros have views at
  SS and FF.
* The project's checks time the layout flow's SPEF, whose clock nets carry
  more capacitance and less resistance than the sign-off's own extraction.
  Read as the same figure, their mean clock arrivals at SS differ from the
  sign-off's by up to 4.3 ps for ``clk`` and 11.3 ps for ``ring_clk``, and
  the worst setup slacks of the levels by up to 2.6 ps (section "Timers").
