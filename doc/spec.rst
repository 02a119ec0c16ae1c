========================
Chital-LSH Specification
========================

.. sectnum::
   :suffix: .

Design
======

The Chital-LSH graph builder turns the hits of one calorimeter event into a
nearest-neighbor graph for the graph network beside it. The trigger ASIC holds
four builders, one per detector quadrant. The builder is implemented in ASAP7
at 1.12 GHz as a top level with two hardened partition types. The round tile is
placed four times and runs one hash round per copy, each with a separate
projection. The merge combines the four rounds' neighbor lists into one
adjacency word per hit.

The levels are listed in the following table with their planned sizes.

=====  =================  ============================  ==================  ===========
Level  Module             Instances                     Cells (estimate)    SRAM macros
=====  =================  ============================  ==================  ===========
top    ``lsh_builder``    1                             10,000 of its own   none
tile   ``lsh_tile``       ``u_tile0`` to ``u_tile3``    24,000 each         5 each
merge  ``lsh_merge``      ``u_merge``                   19,000              none
total                                                   about 125,000       20
=====  =================  ============================  ==================  ===========

The sizing parameter is the lane count ``LANES`` of the window search, a
parameter of ``lsh_tile``. It is planned at 4 and may be 3, 4 or 6, and it is
fixed at the first synthesis to bring the tile nearest its estimate. That
synthesis gave 25,480, 27,404 and 31,279 cells at 3, 4 and 6 lanes, so
``LANES`` is 3. Figures in this document are for 3 lanes unless another count
is named.

The ports, protocols and registers seen from outside the builder and between
its levels are given in the Chital-LSH Interface Specification.

Function
========

This section is the reference function. The model and the testbenches use it
as written.

Event format
------------

An event holds 1 to 256 hits. A hit is one 40-bit word with four signed 8-bit
coordinates and an 8-bit hit ID. The hits of an event carry the IDs 0 to N-1,
each once, in any order. ``hit_last`` marks the last hit, and the 256th hit
ends the event when ``hit_last`` is not set.

The word formats used by the builder are listed in the following table. Bit
ranges are inclusive, and entry 0 is the nearest.

==================  =====  =====================================================
Word                Width  Layout
==================  =====  =====================================================
hit (``hit_data``)  40     ``x0`` [7:0], ``x1`` [15:8], ``x2`` [23:16],
                           ``x3`` [31:24], ID [39:32]
arrival bank        34     coordinates [31:0], [33:32] written as 0
sorted bank         64     coordinates [31:0], ID [39:32], [63:40] written as 0
result bank         64     entry k (0 to 3) in [16k+15:16k] as {code, ID}
adjacency           136    own ID [7:0], entry k (0 to 7) in [16k+23:16k+8] as
(``adj_data``)             {code, ID}
projection          48     weight of hyperplane k (0 to 5) on coordinate c
(``cfg_proj``)             (0 to 3) in [8k+2c+1:8k+2c]
==================  =====  =====================================================

An empty entry, in a tile's list and in an adjacency word alike, has code
``8'hFF`` and the ID of the hit that owns the list.

Tile phases
-----------

Each tile takes an event through four phases.

1. Arrival. The hash unit computes each hit's bucket code and one of 64
   counters counts it. The coordinates are written to the arrival bank at the
   address given by the hit ID.
2. Prefix. The 64 counts become the buckets' start offsets, in at most 4
   cycles.
3. Sort. The tile reads the arrival bank for IDs 0 to N-1, hashes each hit
   again and writes its coordinates and ID into the free sorted bank at its
   bucket's next offset.
4. Search. The window search walks the sorted bank, builds each hit's list of
   four nearest neighbors and writes the encoded list to the free result bank
   at the hit's ID.

Hashing
-------

A projection holds six hyperplanes with one 2-bit weight per coordinate. The
weight codes ``01`` and ``11`` stand for +1 and -1, and ``00`` and ``10`` both
stand for 0. Hash bit k is 1 when the weighted sum of the coordinates over
hyperplane k is negative. The sum is signed and exact, with a range of -512 to
+512. The bucket code is the 6-bit hash, bit k being hash bit k.

Counting sort
-------------

The prefix gives bucket b the start offset equal to the number of hits in
buckets 0 to b-1. The sort reads the hits in ascending ID order and writes each
at the next free offset of its bucket. The sorted order s[0] to s[N-1] is
therefore ascending bucket code, and ascending ID within a bucket.

Neighbor lists
--------------

The candidates of s[i] are the hits s[j] with 1 <= \|i - j\| <= 12. The
squared distance d between two hits is the sum of the four squared coordinate
differences, an unsigned 18-bit value of at most 260,100. Each hit keeps the
four candidates with the smallest key (d, neighbor ID), so a tie goes to the
lower ID and the result does not depend on lane order. The list is kept in key
order. A hit with fewer than four candidates fills the rest of its list with
empty entries.

Distance code
-------------

The result bank holds an 8-bit code of each entry's squared distance d. Both
codes start from v = d >> S, where S is the 4-bit distance shift
``cfg_shift``. All four tiles use the same shift, because the merge compares
codes across tiles. The frozen design writes the linear code, and the late
change (section "Late change") replaces it with the exponent and mantissa
code.

The linear code is min(v, 255). A real entry can saturate at 255, so an empty
entry is recognized by its ID and not by its code. The shift sets the distance
at which the code saturates, 255 x 2^S.

The exponent and mantissa code is the byte {exponent[3:0], mantissa[3:0]}. A
value v below 16 gives exponent 0 and mantissa v. A larger v, whose leading
one stands at bit p (4 to 17), gives exponent p - 3 and as mantissa the four
bits v[p-1:p-4] below the leading one. The bits below the mantissa are
dropped, so the code is truncated and never rounded up. Because d is at most
4 x 255^2 = 260,100, which is below 2^18, p is at most 17 and the largest real
code is ``8'hEF``. The code therefore never saturates, real codes lie in
``8'h00`` to ``8'hEF``, and an empty entry keeps the code ``8'hFF``. From
release 1.2 the distance cut (section "Distance cut") writes every entry of
exponent 11 or more as an empty entry, and real codes lie in ``8'h00`` to
``8'hAF``. With this
code the shift only scales. It moves every boundary of the table below up by
a factor of 2^S and widens each step in d by the same factor.

The exponents are given in the following table in values of v, with the first
v of each exponent and the step in v of one mantissa unit.

========  ========================  ==========  ====
Exponent  Codes                     First v     Step
========  ========================  ==========  ====
0         ``8'h00`` to ``8'h0F``    0           1
1         ``8'h10`` to ``8'h1F``    16          1
2         ``8'h20`` to ``8'h2F``    32          2
3         ``8'h30`` to ``8'h3F``    64          4
4         ``8'h40`` to ``8'h4F``    128         8
5         ``8'h50`` to ``8'h5F``    256         16
6         ``8'h60`` to ``8'h6F``    512         32
7         ``8'h70`` to ``8'h7F``    1,024       64
8         ``8'h80`` to ``8'h8F``    2,048       128
9         ``8'h90`` to ``8'h9F``    4,096       256
10        ``8'hA0`` to ``8'hAF``    8,192       512
11        ``8'hB0`` to ``8'hBF``    16,384      1,024
12        ``8'hC0`` to ``8'hCF``    32,768      2,048
13        ``8'hD0`` to ``8'hDF``    65,536      4,096
14        ``8'hE0`` to ``8'hEF``    131,072     8,192
========  ========================  ==========  ====

The merge rule below holds for either code, because it rests on three
properties that both codes have. The code never decreases as d grows. Within
an exponent the mantissa counts up with v, and the last code of exponent e,
16e + 15, stands below the first code of exponent e + 1. Equal distances give
equal codes in every tile, because the code depends only on d and the common
shift, so the copies of one neighbor from several tiles are equal entries and
meet after the sort. An empty entry is found by its ID and sorts last through
the first field of the key, whatever its code. Truncation gives one code to
all distances within a mantissa step, and the merge then orders them by ID.
A nearer neighbor with a higher ID can thus follow a farther one in the word,
or lose one of the eight places to it, as saturated entries can with the
linear code. After encoding, a list is in code order, but within one code its
IDs can stand in descending order.

Merge rule
----------

For hit h the merge takes the 16 entries of the four tiles' lists. An entry is
empty when its ID equals h. The entries are sorted by the key (empty, code,
ID), an entry equal to its predecessor is dropped, and empty entries are
dropped. The first eight remaining entries form the adjacency word, nearest
first, and missing places are filled with empty entries {``8'hFF``, h}.
Duplicates are adjacent after the sort because all tiles compute the same
distance for the same pair and encode it with the same shift.

The builder sends one word per hit, for h = 0 to N-1 in ID order, and the
events follow each other in the order they arrived.

Protocol errors
---------------

An event whose IDs are not a permutation of 0 to N-1 (an ID of N or more, or a
repeated ID) is a protocol error. The builder still sends N words with own
IDs 0 to N-1 and stays in step with the stream, but the lists in those words
are undefined. The error sets the sticky flag of the status word.

.. include:: search_schedule.rst

Pipeline and event schedule
===========================

Phases and banks
----------------

The phases of successive events overlap, and each tile's banks alternate with
the event number e. The resources of each phase and its length for a 256-hit
event are given in the following table.

==========  ============================  ==========================  ==========
Phase       Reads                         Writes                      Cycles
==========  ============================  ==========================  ==========
arrival     hit broadcast                 arrival bank, counters      256
prefix      counters                      offsets                     at most 4
sort        arrival bank                  sorted bank e mod 2         256
search      sorted bank e mod 2           result bank e mod 2         3072/LANES
merge read  result bank e mod 2 of all    adjacency stream            256
            four tiles
==========  ============================  ==========================  ==========

With the builder idle and ``adj_ready`` high, the last word of an N-hit event
is transferred at most (2 + 12/``LANES``) x N + 100 ``clk`` cycles after its
last hit, at 3 and 4 lanes. Three rules order the phases.

1. The arrival bank has one port, so arrival of event e+1 waits until the sort
   of event e has read it. The tile holds ``bc_ready`` low meanwhile, and
   ``hit_ready`` falls once the hits in flight are absorbed.
2. Sort of event e+2 starts only after the search of event e has written its
   last list, which frees sorted bank e mod 2.
3. Search of event e+2 starts only after the merge has issued the last read of
   event e, which frees result bank e mod 2.

The top's event sequencer and the tiles enforce these rules from the
partitions' done signals, not from cycle counts. All four tiles run in
lockstep because their control never depends on data. They receive the same
hits in the same cycles and report each phase in the same cycle.

Configuration per event
-----------------------

An event is processed with one configuration from its first hit to its last
adjacency word. A tile holds three copies of its configuration.

* The arrival copy of the projection and shift is taken from the core-side
  copy in the cycle in which the tile's arrival of the event starts, which is
  the cycle in which the event's first hit enters the arrival. It serves the
  arrival's hashing.
* The sort copy of the projection is loaded from the arrival copy when the
  event's sort starts. Arrival of the next event may then reload the arrival
  copy while the sort's last hits are still being hashed.
* The search copy of the shift belongs to the event's banks. The shift moves
  into it when the event's sort starts, and the search two events earlier has
  released it by then.

The four tiles take the core-side copy in the same cycle because they run in
lockstep, and the four core-side copies change in the same cycle on a commit,
so the tiles of one event always agree on the configuration.

Throughput
----------

The search costs 12/``LANES`` cycles per hit, or 3072/``LANES`` cycles for a
256-hit event, and it bounds the rate at all three allowed lane counts. The
goal for back-to-back 256-hit events is

   cycles_per_event - 3072/LANES <= 32

which is 1,056 cycles per event at 3 lanes and 800 at 4. The testbench
reports the steady
rate as ``FIGURE cycles_per_event`` and the lane count as ``FIGURE lanes``.
The goal at each lane count is given in the following table.

The arrival bank is busy for 256 + 4 + 256 = 516 cycles of each event, and the
last column gives what the goal leaves for its turnaround between a sort and
the next arrival.

=====  =============  =============  ===================
Lanes  Search cycles  Goal (cycles)  Turnaround (cycles)
=====  =============  =============  ===================
3      1,024          1,056          540
4      768            800            284
6      512            544            28
=====  =============  =============  ===================

The 32 cycles of overhead allow no pause in the search, so the search must run
on from event to event, and arrival, prefix, sort and merge must hide behind
it. At 6 lanes the arrival must also restart within a few cycles of the sort's
last read.

Memories
========

Each tile's memories are the kit's single-port macros behind the wrappers
``lsh_sram_256x34`` and ``lsh_sram_256x64``. They are listed in the following
table.

============  ===================  ========  ================  ==================
Bank          Macro                Per tile  Written by        Read by
============  ===================  ========  ================  ==================
arrival       ``fakeram7_256x34``  1         arrival, at ID    sort, in ID order
sorted 0, 1   ``fakeram_256x64``   2         sort              search, in order
result 0, 1   ``fakeram_256x64``   2         search, at ID     merge, in ID order
============  ===================  ========  ================  ==================

A ``fakeram_256x64`` measures 16.72 x 42.0 um and a ``fakeram7_256x34``
8.93 x 42.0 um, so each tile carries 4 x 702.2 + 375.1 = 3,184 um2 of macros.
All supply and signal pins are on M4 along the macro's left edge.

A macro takes one access per cycle. Read data is valid after the clock edge
that took the address (clock to output 218 ps in the view) and is undefined
when ``ce_in`` was low, so each reader registers it at the next edge. Setup
and hold are 50 ps on all inputs. The tile multiplexes each macro between its
writer and its reader by bank.

Each wrapper clocks its macro through its own clock gate, enabled by
``ce_in``, so a macro sees a clock edge only in a cycle with an access. In a
cycle without an edge the macro's read data keeps the value that the last
edge left, which is the word of the last read, or undefined after a write.
No reader takes it then. Every reader loads the read data only in the cycle
after a read of that macro, and a simulation check in each reader raises an
error if it loads the data in any other cycle.

The macro views are typical-only. Sign-off therefore derates them by 10%, and
the figures that rest on them (timing into and out of a macro, macro power)
are estimates. The kit's Verilog model ORs a write into the old word, so
simulation uses the project's own behavioural models, which write the word and
return X after a clock edge with ``ce_in`` low. Behind its clock gate a macro
sees no such edge, so the model keeps its last read data, as the macro does.

Clocks
======

The builder has two clocks, listed in the following table.

============  ===================  ==========  ==============================
Clock         Functional period    Shift       Drives
============  ===================  ==========  ==============================
``clk``       892.857 ps           10 ns       partitions, top core logic
``ring_clk``  20 ns, asynchronous  10 ns       ring stations
============  ===================  ==========  ==============================

The core clock runs at 1.12 GHz, 28 times the bunch-crossing clock. Both clocks
carry 27 ps setup and 8 ps hold uncertainty in both modes, and cells and nets
carry 5% OCV derates. Setup is signed off at SS (0.63 V, 100 C), hold at SS and
FF, and power and IR drop at TT.

Every crossing between the two clocks passes a two-stage synchronizer
(``lsh_sync``, or ``lsh_reset_sync`` for a reset), and data crossing with a
toggle is qualified by the synchronized toggle. The crossings
are listed in the following table.

==================================  ===========================  ====================
From                                To                           Scheme
==================================  ===========================  ====================
``rst_n`` pin                       ``clk``                      reset synchronizer
``ring_rst_n`` pin                  ``ring_clk`` and ``clk``     reset synchronizer
commit toggle and update register   core-side copies             qualified by toggle
capture request toggle              status hold register         synchronizer
status hold register                ring bits R[231:192]         qualified by
                                                                 acknowledge toggle
==================================  ===========================  ====================

Resets
======

Structure
---------

``rst_n`` resets the core and ``ring_rst_n`` the configuration ring. Both are
active low and may be asserted asynchronously at the pin. Each is synchronized
by ``lsh_reset_sync`` (two stages, both edges synchronous) into each clock it
reaches, and inside the builder all resets are synchronous, because the kit's
scan flops have no asynchronous reset. The top sends the core reset to each
partition through two register stages, and each partition registers it once
more at its port. The ring's reset passes one register stage after its
synchronizer, which sets the number of ignored edges after a ring reset. In shift mode the synchronizers are bypassed so that the
tester controls both resets.

The reach of each reset is given in the following table.

==============  ======================  ========================================
Reset           Synchronized into       Resets
==============  ======================  ========================================
``rst_n``       ``clk``                 hit input stage, broadcast, adjacency
                                        output stage, event sequencer, status
                                        counters and flag, the control state of
                                        the tiles and the merge
``ring_rst_n``  ``ring_clk``, ``clk``   ring stations, update register, commit
                                        toggle and its core side, core-side
                                        copies, both sides of the status
                                        capture handshake
==============  ======================  ========================================

The configuration path belongs to the ring reset on both sides of the
crossing. The status capture handshake does too, so that a core reset can
neither lose a capture request nor answer one twice.

Core reset alone
----------------

A core reset drops all events in flight and returns the banks, the sequencer
and the status counters to idle. The reset acts from the second clk edge with
``rst_n`` low, after its synchronizer, and ``hit_ready`` and ``adj_valid`` are
low from that edge until the reset has passed through all levels. Both are
gated by the synchronized reset and never by the pin itself, because the pin
is asynchronous. The configuration is kept. The ring stations, the update register, the
core-side copies and a commit in flight are untouched, and a commit or a
status capture made during the core reset completes normally.

Ring reset alone
----------------

A ring reset returns the ring bits, the update register and the core-side
copies to the defaults (projection 0, shift 0). The stations reset to the same
values as the core-side copies, so a commit seen during the ring reset can only
load the defaults. Events already latched in a tile keep their copies.
Hits, events and status counts are untouched.

Minimum lengths
---------------

Each minimum covers the synchronizer, the reset pipeline behind it and the
transfers in flight that the reset must clear. The stages are counted in the
following table.

==============  ===============================================  ======  ============
Reset           Stage                                            Cycles  Clock
==============  ===============================================  ======  ============
``rst_n``       pin sampled (asynchronous arrival)               1       ``clk``
\               synchronizer                                     2       ``clk``
\               top reset stages                                 2       ``clk``
\               partition port register                          1       ``clk``
\               partition outputs from before the reset reach    2       ``clk``
                the top's input registers
``ring_rst_n``  pin sampled and synchronizer                     1 + 2   ``ring_clk``
\               ring reset register                              1       ``ring_clk``
\               pin sampled and synchronizer                     1 + 2   ``clk``
\               commit toggle synchronizer and edge detector     2 + 1   ``clk``
                settle while held in reset
==============  ===============================================  ======  ============

The top's logic enters reset 3 cycles after ``rst_n`` falls and the
partitions' logic after 6. Outputs that the partitions launched before their
reset reach the top's input registers 2 cycles later, at cycle 8, and the top
must still be in reset then. It leaves reset 3 cycles after the pin rises, so
the pin must stay low for at least 6 cycles. The specification's minimum is 16
clk cycles, which keeps 10 cycles in reserve for the reset path.

On the ring side the stations, the update register and the commit toggle are
in reset from the fourth ``ring_clk`` edge after the pin falls. The pin must
stay low until then, so that the ring side is cleared before the core side
leaves reset 3 clk cycles after the pin rises. That gives 4 ``ring_clk``
cycles. On the core side the reset arrives after 3 cycles, and the commit
crossing needs 3 more to settle on the cleared toggle while it is held, which
gives 6 clk cycles. The specification's minimum for ``ring_rst_n`` is
therefore at least 4 ``ring_clk`` cycles and at least 16 clk cycles, with the
same reserve as the core reset. At the functional clocks the 4 ``ring_clk`` cycles (80 ns, about
90 clk cycles) are the longer bound.

Recovery
--------

``hit_ready`` rises as the partitions leave reset, 6 cycles after ``rst_n``
rises, and hits taken then leave the top's input stage only once the
broadcast's copy of the tiles' ``bc_ready`` is high. ``hit_ready`` therefore
rises within 16 clk cycles once the design is idle, and the first hit may be
offered in the first cycle in which ``hit_ready`` is high.

After ``ring_rst_n`` rises the ring ignores ``ring_shift`` and ``ring_update``
on the first 3 rising ``ring_clk`` edges, which load the two synchronizer
stages and the ring reset register. The host may use them from the 4th rising
edge. The count holds when ``ring_rst_n`` rises within the ring input budget,
and a release at another phase can add one ignored edge.

Modes
=====

The builder has two modes, listed in the following table. Both are signed off.

==========  ==============  ===========  =========================
Mode        ``scan_mode``   ``scan_en``  Use
==========  ==============  ===========  =========================
``func``    0               0            normal operation
``shift``   1               1            scan shift
==========  ==============  ===========  =========================

In shift mode the reset synchronizers pass the raw pins, the clock gates are
held open by ``scan_en`` and the scan chains shift.

Floorplan
=========

Partition sizes
---------------

The outlines follow from the cell estimates at the starting utilizations,
with an average placed cell of about 0.16 um2 and the utilization taken over
the whole partition, macros included. The derivation is given in the following
table.

=======  ============  ==========  ===========  ============  ============
Level    Cells (um2)   Macros      Utilization  Area (um2)    Outline (um)
=======  ============  ==========  ===========  ============  ============
tile     3,840         3,184       53%          13,250        88 x 150
merge    3,040         none        50%          6,080         42 x 150
=======  ============  ==========  ===========  ============  ============

The merge is given 42 um rather than 41 um, which puts it at 48% on this
estimate and leaves a little room for its wire-bound sort. The exact outlines
were set at the first synthesis from the measured cell areas and are held
since RTL freeze, whatever later synthesis runs measure. The following table
gives them.

=======  ======  =====  ===================  ======================
Level    Rows    Sites  Die (um)             Synthesized area (um2)
=======  ======  =====  ===================  ======================
tile     563     1,652  91.368 x 154.170     7,119.0
merge    563     683    39.048 x 154.170     2,800.0
=======  ======  =====  ===================  ======================

Die and partition row
---------------------

The die is a 2.5:1 rectangle, fixed by the quadrant's slot. The partitions
stand in one row along the south edge, from west to east ``u_tile0``,
``u_tile1``, ``u_merge``, ``u_tile2`` and ``u_tile3``, so that the merge is
nearest the farthest tile. A strip along the north edge holds the top's logic
and every east-west bus. Plain channels of about 6.5 um separate the
partitions from each other and from the die edges, within the 12 um limit.

The die width is 4 x 88 + 42 + 6 x 6.5 = 433 um. The height is the partition
height of 150 um, the south channel of 6.5 um and a strip of 16.5 um, which is
173 um. That gives 433 / 173 = 2.50.

North strip
-----------

Partitions route on M1 to M6 and the top on M1 to M7. Over a partition the top
can use only M7, which runs vertically, so the east-west buses (broadcast, read
address, read data, ring) run in the strip on M2, M4 and M6. The busiest
cross-section, between ``u_tile1`` and ``u_merge``, carries about 230 wires.
The table below counts them.

==================================================  =======
Signals                                             Wires
==================================================  =======
broadcast (``bc_valid``, ``bc_last``, ``bc_data``)  42
``bc_ready`` of two tiles                           2
read address (``rd_en``, ``rd_bank``, ``rd_addr``)  10
read data of two tiles                              128
search done and last of two tiles, result free      19
scan chains of two tiles                            8
ring, shift, commit and reset wires                 about 20
total                                               about 230
==================================================  =======

A 12 um strip offers about 700 horizontal tracks on M2, M4 and M6 after the
power straps, so 16.5 um leaves room for the top's cells as well. The strip's
height is confirmed from the first global route's congestion map.

Tile
----

All pins of a tile are on its north edge, in one group at the end nearer the
merge. ``u_tile2`` and ``u_tile3`` are mirrored about the vertical axis, so
that the pin group of each tile faces the merge. The five macros stand in two
columns against the west and east edges. Their pin edges face the central
logic, so the macros of one column are mirrored relative to the other. The
result banks stand at the north end of the column nearer the pin group,
because they drive the read port, and the arrival bank stands under them.
The two sorted banks form the other column.

The distance encoder and spare cells stand beside the result banks' write pins
in a region held at low density for the late change. This strip is 10 um
wide, 2.5 um to 12.5 um west of the result banks, and spans the banks' write
data pins. Soft blockages on every other micron keep global placement at
about half density there.

Spare cells
~~~~~~~~~~~

The tile carries spare cells for the late change and for later metal-only
fixes. They are not part of the function, and the size figures count them
apart. They come in 32 groups of 13 cells, listed in the following table.

==========================  =========  ============================================
Cell                        Per group  Use
==========================  =========  ============================================
``DFFHQNx1``                1          register
``NAND2x1``, ``NOR2x1``     2 each     gates
``AOI21x1``, ``OAI21x1``    1 each     gates
``AOI22x1``                 1          gate
``AO22x1``                  1          2:1 multiplexer with one of the inverters
``INVx1``                   2          inverters
``BUFx2``                   1          buffer
``TIELOx1``                 1          ties every input of the group low
==========================  =========  ============================================

The kit has no 2:1 multiplexer cell, so an AO22 and an inverter of the group
serve as one. The 416 cells are 1.4% of the tile's function cells. Twenty
groups stand in the strip, ten beside each result bank in two columns of
five, and twelve on a 3 by 4 grid over the logic between the SRAM columns.
They are added after timing-driven global placement and legalized with the
rest. Gates and tie cells are dont_touch, so repair leaves them alone. The
flops are clocked from the clock port's net and are not dont_touch, so the
clock tree builder takes them in like any other register.

Merge
-----

The merge's ``adj_`` pins, read address pins and sequencing pins are on its
north edge. The read data of ``u_tile0`` and ``u_tile1`` enters on the upper
part of the west edge, and that of ``u_tile2`` and ``u_tile3`` on the upper
part of the east edge, so that the north edge does not carry all 425 pins. The
sort network sits beside these pins.

Top pins
--------

The hit and adjacency pins form one group on the north edge, centred over the
merge, in the graph engine's frozen order given in the Chital-LSH Interface
Specification, section 1. ``clk`` and ``rst_n`` enter just west of that group.
The ring and scan pins are on the west edge.

Clocking
========

``clk`` enters at the centre of the north edge, so the top's clock tree starts
above the merge. Each partition has a tree built in the partition, whose
insertion delay is read from its abstract. The top tree reaches each
partition's clock pin earlier than its own registers by that partition's
insertion delay, so that the registers of all levels see one mean arrival.
The partition port budgets are counted from this mean arrival.

``ring_clk`` enters on the west edge and drives only the ring stations and the
ring side of the two crossings in the strip. It is asynchronous to ``clk`` and
is not balanced against it.

Flat timing across the levels with extracted parasitics is the check that the
top tree matches the partitions' insertion delay.

Gated clocks
------------

Every SRAM and every register group that loads on few cycles is clocked
through ``lsh_clock_gate``, the wrapper of the kit's ICG cell. A gate's
enable is the group's exact load condition, taken from registers at most a
few gates back, because the gate's clock arrives from higher in the tree
than the registers' clock and the enable must settle ahead of it. Each
enable is timed as a clock-gating setup and hold check at the slow corner in
``func``, and at the fast corner for hold. The test enable of every gate is
``scan_en``, which holds all gates open in ``shift``, so scan shift clocks
every flop. Registers with a synchronous reset stay on the free clock,
unless the reset is part of the enable. The valid bits, pointers and counters
that control the gated groups stay on the free clock.

The SRAMs' gates stand beside the macros' clock pins, fixed there by the
floorplan, and each takes the place of a leaf buffer of the register tree.
A register group's gate is moved to the centre of its registers after global
placement, and the clock tree builder builds a subtree below it.

The tile's gates are listed in the following table.

===============================================  =======================================  ===========
Gate                                             Enable                                   Clocks
===============================================  =======================================  ===========
``u_arrival.u_bank.u_clock_gate``                arrival bank ``ce_in``                   SRAM
``u_sorted.bank[b].u_sram.u_clock_gate``         sorted bank b ``ce_in``                  2 SRAMs
``u_result.bank[b].u_sram.u_clock_gate``         result bank b ``ce_in``                  2 SRAMs
``u_window.slot[s].u_entry.u_hit_gate``          the slot's hit load                      15 x 46
``u_window.slot[s].u_entry.u_list_gate``         a lane's candidate for the slot, or the  15 x 104
                                                 tree's list load
``u_window.u_issue_gate``                        a fetch issued                           30
``u_window.u_hit_gate``                          a real hit at phase 0                    40
``u_window.u_group_gate``                        tree stage busy                          104
``u_window.u_accumulate_gate``                   tree stage busy                          104
``u_window.u_output_gate``                       last tree stage at phase 0               118
``u_read.u_data_gate``                           read data valid                          64
``u_result.u_write_gate``                        list valid                               73
``u_sort.u_hash_gate``, ``u_sort.u_take_gate``,  the stage before is valid                41, 47, 73
``u_sort.u_store_gate``
``u_sort.u_hash.u_clock_gate``                   arrival bank read valid                  138
``u_arrival.u_hash.u_clock_gate``                hit written                              138
``u_arrival.u_write_gate``                       hit taken from the input slots           41
``u_input.entry[k].u_slot_gate``                 hit written to slot k                    8 x 41
``u_table.group[g].u_group_gate``                reset, clear, load or count in group g   4 x 128
``u_prefix.u_partial_gate``                      prefix active                            128
``u_arrival.u_config_gate``                      first hit of an event                    52
``u_sort.u_config_gate``                         start of the sort                        48
===============================================  =======================================  ===========

The window's output register takes a looser enable than its exact load
condition, which is about seven gates deep. The gate opens whenever the last
tree stage is at phase 0, and the register keeps its own hold condition
behind it, so it still loads only when a live slot retires.

The merge's gates are listed in the following table (k is the FIFO entry, m
and d name a sort stage).

==================================================  ==================================  ==========
Gate                                                Enable                              Flops
==================================================  ==================================  ==========
``u_fifo.entry_gate[k].u_gate``                     FIFO write at entry k               16 x 136
``u_sort.merge_size[m].distance[d].stage.u_gate``   valid of the stage before           5 x 280
``u_keys.u_key_gate``                               key stage valid                     280
``u_keys.u_line_gate``                              a read in the delay line            32
``u_read_data_gate``                                read data valid (``read_capture``)  256
``u_compact.u_marked_gate``                         sorted valid                        280
``u_compact.u_ranked_gate``                         marked valid                        329
``u_compact.u_word_gate``                           ranked valid                        136
``u_adj_data_gate``                                 a word taken from the FIFO          136
==================================================  ==================================  ==========

The top's gates are listed in the following table (k is the entry number).

==========================================  ========================================  ========
Gate                                        Enable                                    Flops
==========================================  ========================================  ========
``u_hit_input.g_entry[k].u_entry_gate``     ``in_valid`` and write pointer k          4 x 41
``u_hit_input.u_seen_gate``                 ``in_valid``                              264
``u_hit_broadcast.u_hit_gate``              ``in_take``                               41
``u_adj_output.u_input_gate``               ``merge_valid``                           136
``u_adj_output.g_entry[k].u_entry_gate``    ``in_valid`` and write pointer k          8 x 136
``u_adj_output.u_output_gate``              ``head_changed`` and (``adj_ready`` or    136
                                            not ``out_valid``)
``u_adj_output.u_event_gate``               ``event_push``                            32
==========================================  ========================================  ========

The top's output data register follows the FIFO head in every cycle with
``adj_ready`` high or ``out_valid`` low, also while the FIFO is empty, and
``adj_data`` keeps that behaviour. ``head_changed`` is set when the head moves
or is written, and the gate opens only while it is set, because a load can
change the register only then. The enable of ``u_adj_output.u_input_gate``
is the merge's ``adj_valid`` port register, so it crosses the top's wires
within the merge's output budget.

Power
=====

The grids of each level are given in the following table.

=========  ==================================================================
Level      Grid
=========  ==================================================================
partition  M1 rails, M5 and M6 straps, supply pins on the M6 straps. A macro
           grid of M5 straps about 2 um apart over each SRAM's M4 supply pins.
top        M7 straps over the die, joined to the partitions' M6 pins, and an
           M8 and M9 mesh that carries only power.
=========  ==================================================================

The chip feeds the builder from bumps on a 50 um pitch for each rail. The VSS
bumps lie on the VDD bumps' grid shifted by 25 um in x and y, a checkerboard
turned by 45 degrees with 35 um between neighbouring bumps. The columns are
aligned so that every pad covers two or three M9 straps of its own rail. Each bump is
modelled as its pad footprint of about 16 um square, so the top's sources are
the points where the M9 straps cross under each pad. A single source point per
bump would read about twice the drop of the pad.

The static IR drop limit is 3% per rail, and the drops of the levels add. It is
split into 1% inside each partition and 2% in the top. Power and IR are computed
at TT with 4 mW for each ``fakeram_256x64`` and 2.5 mW for each
``fakeram7_256x34``, which is 18.5 mW per tile and 74 mW for the builder. Each
256x64 macro draws about 5.7 mA (4 mW at 0.7 V) through its M4 supply strips,
which is why the macro grid's straps stand about 2 um apart rather than at the
stock pitch. Figures that rest on these macro powers are estimates.

Power is judged at the full event rate. The activity is that of the
testbench's ``workload`` run with seed 1, from its figure ``traffic_start_ns``
to ``traffic_end_ns``: eight back-to-back events of 256 hits, without the ring
configuration and the idle time before them. In that window the builder must
draw at most 179 mW, which is 15% below the 210.5 mW of release 1.0.1 there.

The clock gates of section "Gated clocks" carry the saving. Every SRAM and
almost every register was clocked in every cycle before them, and the clock
pins of the 20 SRAMs alone drew 60.6 mW. In the window a tile reads or writes
its arrival bank in about 45% of the cycles and each other bank in about 23%,
and its gated registers load in about 17% of the cycles. The script
``checks/power_breakdown.py`` sums the sign-off's power of every instance by
level, group and unit, and the run records give its output before and after
the gates.

Timing budgets
==============

Paths between partitions
------------------------

The period of 892.857 ps leaves 866 ps after the 27 ps setup uncertainty.
Every partition port is registered inside the partition next to its pin, so a
path between partitions has a launching register, the top's wires and a
capturing register. Each partition keeps 25% of the period (223 ps) between its
register and its pin, and the top's wire gets the rest.

=========================================  ==================================
Share                                      Budget
=========================================  ==================================
launching partition, register to pin       223 ps
top wire, pin to pin                       866 - 2 x 223 = 420 ps
capturing partition, pin to register       223 ps
=========================================  ==================================

One set of tile constraints covers all four placed contexts because the
budget is set by the farthest tile, about 140 um of wire from the merge.

Port constraints
----------------

The budgets enter each level's constraints as external delays counted from the
mean clock arrival. They are given in the following table.

==========================  ==========  ==============  ==============
Ports                       Mode        Input delay     Output delay
==========================  ==========  ==============  ==============
partition ports (``clk``)   func        670 ps          670 ps
``hit_*``, ``adj_ready``    func        400 ps
``hit_ready``, ``adj_*``    func                        450 ps
``ring_*`` (``ring_clk``)   func        9 ns            9 ns
all ports                   shift       4 ns            4 ns
==========================  ==========  ==============  ==============

The partition figure is 892.857 - 223 = 670 ps. Sign-off of a partition alone
applies the 27 ps uncertainty on top, so it is slightly stricter than the flat
split.
Each top port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF.

Result read latency
-------------------

The read latency counts from the merge's address register to the four lists
registered in the merge. The stations are given in the following table.

=====  ============================================================
Cycle  Register
=====  ============================================================
0      merge address register drives ``rd_en``, ``rd_bank``, ``rd_addr``
1      tile port register
2      SRAM takes the address
3      tile output register holds the selected bank's word
4      merge input register
=====  ============================================================

The latency is 4 cycles against the specification's limit of 6. One extra
register station per direction, in the top, is kept in reserve in case the far
tile's wires cannot meet the period, and the latency would then be 6.

SRAM paths
----------

The macro's clock to output of 218 ps becomes 240 ps with the 10% derate. The
read data then has 866 - 240 = 626 ps for the bank select and the wire to the
tile's output register, including its setup. The address and write data from
the tile's registers must meet 55 ps of derated setup and hold at the macro.
Hold at the macro inputs must be met at all corners, so the inputs need hold
buffering close to their crowded pin edge.

Threshold voltages
------------------

Synthesis maps to RVT and LVT, and SLVT is used only where timing needs it.
SLVT stays at or below 25% of the cells at each level, for the crate's
cooling budget.

Test
====

Every flop is a scan flop. Each partition carries its chains, and the top adds
three more, giving K = 23 chains on the west-edge scan pins. The chains are
assigned as given in the following table.

=========================  ============  =================
Scan bits                  Owner         Clock
=========================  ============  =================
[3:0]                      ``u_tile0``   ``clk``
[7:4]                      ``u_tile1``   ``clk``
[11:8]                     ``u_tile2``   ``clk``
[15:12]                    ``u_tile3``   ``clk``
[19:16]                    ``u_merge``   ``clk``
[21:20]                    top           ``clk``
[22]                       top           ``ring_clk``
=========================  ============  =================

A chain holds at most about 1,500 flops, and no chain mixes ``clk`` and
``ring_clk``. The kit's scan flop has only an inverted output, so the chains
invert. A bit that passes an odd number of flops leaves the chain inverted,
and the scan test allows for it. Clock gates take their test enable from
``scan_en``. Scan flops are swapped in after the floorplan, and the chains are
stitched by location after the first global placement, so in the RTL a
partition's ``scan_out`` is tied to 0 and its ``scan_in`` is unread.

Late change
===========

After sign-off the distance code changes from the saturating linear code to
the exponent and mantissa code, both defined in section "Distance code". It
is taken as an ECO on the signed-off tile, and all four copies carry it under
the same limits. The encoder is its own module
(``lsh_dist_encode``) on the path from the list registers to the result banks'
write data, placed beside the result banks with spare cells and free area
from the first floorplan.

The ECO keeps the tile's outline and pins, and the frozen design's RTL and
scripts stay as they are. The merge and the top are unaffected, because the
merge needs only that a code does not decrease with distance, that equal
distances give equal codes in all tiles and that an empty entry is known by
its ID.

The ECO is a scripted stage on the routed, signed-off tile. The patched RTL
is synthesized, and the fan-in cone of the 32 code bit registers of the
result word is copied from that netlist into the routed database, where the
registers have the same names. The old encoder's gates, and the repair
buffers on their nets, are left without loads and are removed. The new gates
are placed in the strip in the order that their connections give them, and
each takes a free spare cell of its kind within 10 um where there is one.
Every cone input gets a buffer beside its register, since the list
registers are single-strength and stand up to 70 um from the strip. All
other cells are locked and dont_touch while the new cells are legalized and
repaired, and only nets whose pins changed are routed again. The top takes
the changed tile's views as they stand.

The change is verified with the frozen design's cases, whose expected words
are computed again in the new code, and with one more case. It holds every
exponent boundary at shifts 0, 3 and 9 (the distances one below, at and one
above it), the distances 0 and 260,100, and events whose merged order differs
between the two codes, through saturation in the linear code and through
truncation ties in the new one.

Distance cut
============

Function
--------

From release 1.2 the graph network takes no very long edges. A tile writes
an entry whose exponent and mantissa code has exponent 11 or more (v of at
least 16,384, codes ``8'hB0`` to ``8'hEF``) as an empty entry {``8'hFF``,
own ID}. Every other entry, the merge and the top are unchanged. The merge
drops the cut entries by their ID, and missing places of the adjacency word
are filled with empty entries as before. Real codes then lie in ``8'h00`` to
``8'hAF``. Because d is below 2^18, the cut acts only at shifts 0 to 3, on
distances of at least 2^(14+S).

The cut is made on the result banks' write data, behind the registered word.
For entry k of the word, with code c = word[16k+15:16k+8] and neighbor ID
n = word[16k+7:16k], the bank is written with the following values.

=================  ================================================
Bits               Written value
=================  ================================================
cut                c[7] & (c[6] | c[5] & c[4])
code, bits 0 to 6  c[i] | cut
code, bit 7        c[7], which is 1 wherever the cut acts
ID, bits 0 to 7    cut ? write address : n
=================  ================================================

The write address is the own ID of the list, registered with the word. An
empty entry already has code ``8'hFF`` and the own ID, and is written
unchanged.

Metal-only fix
--------------

The changed tile of release 1.1 is the production tile, and its base layers
are treated as built. The cut is therefore made in metal alone, with the
spare cells that stand free in the strip beside the result banks. No cell is
added, removed, moved, resized or swapped to another threshold voltage, no
flop joins the clock tree, and the wires and vias from V4 up stay as they
are.

In the routed tile each word bit leaves its register (``SDFHx1``, which has
only an inverted output) through two to five hold buffers and one inverter
(``INVx2``), whose output drives the write data pins of both banks. Those
output nets climb to M5 and M6 between the banks, so the inverter, its
output net and the hold buffers are kept. Each changed bit takes a spare that
drives the inverter's input with the complement of the value to be written.
The inverter's old input net then loses the inverter and gains the spare.

The mapping onto the free spares is given in the following table. Every
cell is taken in the strip. A NAND2 or NOR2 spare whose inputs are joined
serves as an inverter. The data bits take those first and leave the INV
spares, which drive harder, to the cut select.

===================  =====  =====================================================
Bits                 Count  Spares
===================  =====  =====================================================
code, bits 0 to 6    28     inverter of the bit (c), NOR2 (c, cut) into the
                            ``INVx2``
ID bits              22     AO22 of the complements (~n, ~cut, ~address, cut)
ID bits              10     inverter of the bit, inverter of the address bit,
                            AOI22 of the true bits (n, ~cut, address, cut)
own ID               8      the address bit behind an existing hold or address
                            buffer of its register, or, where the register
                            drives its loads unbuffered, behind a BUFx2 spare
                            beside it
cut, each entry      4      OAI21 (~c[5], ~c[4], ~c[6]), inverter, NOR2 with
                            ~c[7], inverter for ~cut, three BUFx2 for the
                            branches to the NOR2s, to the ID bits and of ~cut
===================  =====  =====================================================

Before the fix the strip holds 268 free spares in 22 groups: 20 groups of
the strip and two grid groups (30 and 31) that fall inside it. The gates
among them are 22 AO22, 22 AOI21, 22 AOI22, 22 BUFx2, 27 INV, 44 NAND2, 43
NOR2 and 22 OAI21, and the rest are 22 flops and 22 tie cells. The ID bits
need 32 multiplexers, more than the strip's 22 AO22 cells, so the ten
farthest from a free AO22 take an AOI22. The spares are matched to the bits
closest pair first, so that no bit is left with a far spare. The fix takes
138 spares: 22 AO22, 10 AOI22, 14 BUFx2, 12 INV, 44 NAND2, 32 NOR2 and 4
OAI21. After it the strip has no free AO22 or NAND2 left. The stage's change
list (``reports/metal_changes.txt`` of the fixed tile) records every spare
taken, with its place, and every net cut and joined, and the spare inventory
of the fixed tile gives what stays free.

Nets and held masks
-------------------

The nets that change are the inverters' input nets of the 60 changed bits,
the new nets between spares, the first hold buffers' output nets of code
bits 4 to 7 of each entry (see below), the address nets that carry the own
ID, and the tie nets of the spare groups whose cells are taken. The write
address's hold-buffered nets into the banks climb to M5, so the own ID is
taken ahead of them. A net that holds wire from V4 up is never routed again,
and the stage stops if one would be.

The router cannot be told to leave other nets alone in a routed database.
The edited tile is therefore written as DEF with the changed nets unrouted
and read into a session of its own. There every other net becomes special,
with its wire and vias as fixed shapes, so that the router can neither move
nor reroute it. The changed nets are routed on M1 to M4 with vias V1 to V3,
and their wiring alone is spliced into the edited DEF. On M2 to M4 alone the
route left 1,373 markers in the changed tile's encoder cone, so M1 is used
too. Where the changed nets pass the seam between the two result banks
beside the word registers, the router found more nets than tracks, so half
of that corridor's global routing capacity is taken away. The final stage
reads the spliced DEF, compares every net's wire from V4 up with the start
net by net, and stops on any difference, on a wiring fault, a design rule
marker, an electrical violation or negative slack into the banks. Rings that
a tie net closes through its cells' pins are listed and accepted.
The sign-off's ``frozen`` check then compares ports, pins, pin order,
outline, base layers, clock tree and the layers V4, M5, V5 and M6 with the
changed tile's final DEF.

Timing
------

The data bits keep their hold buffers, so hold at the banks can only grow,
and the spare adds one or two gates to a path with about 430 ps of setup
slack at SS. The select path is the long one. It starts at the registers of
code bits 4 to 7, runs behind their first hold buffer through four gates and
a buffer, and ends at every changed bit's spare, the ``INVx2`` and a hold
buffer before the bank. Taken behind all the hold buffers, it would carry
about 190 ps more at SS and miss the bank's setup time, and taken at the
register, whose single-strength output then drives the long wire to the
strip, it missed by 52 ps. The own ID path runs from the write address
register through its buffer and one AO22, or an inverter and an AOI22. The
final stage reports both paths at SS and FF in both modes. Setup or hold
repair, where needed, uses only further spare buffers and inverters and
routing.

Tests
-----

The fix's RTL, model and test changes are the patch set ``eco/metal``,
applied after the late change's to a copy in ``build/metal/src``. Every
existing case's expected words are computed again with the cut. One more
case holds, at shifts 0 to 3, the distances one below, at and one above
2^(14+S), where at shift 3 no two hits lie exactly 2^17 apart, so 131,071
and 131,073 stand for the boundary; at shifts 4 and 9 the distance 260,100, which is kept; a hit whose
16 candidates are all cut, whose word is eight empty entries; and events
in which the cut changes the merged word against the late change. The tile's
unit testbench takes the cut too. The frozen design's and the late change's
benches pass unchanged.

No scan flop sees the banks' write data, so the cut's gates are covered by
the functional runs and not by the scan test, as the result banks' own
inputs are.

Four-lane derivative
====================

The four-lane derivative is a new mask set of the round tile ``lsh_tile``
with ``LANES`` = 4 and the function of the fixed tile of release 1.2, which
has the late change and the distance cut in its RTL. It drops into the same
slot of the same top ``lsh_builder``, so its outline, ports, pins and pin
order are those of the frozen tile. The merge ``lsh_merge`` is reused as
built, the top's RTL does not change and the released design stays buildable
beside it. Figures in this section are for 4 lanes unless another count is
named.

Sources and sign-off
--------------------

The sources are a third patch set, ``eco/l4``, applied after the late
change's (``eco``) and the fix's (``eco/metal``) to a copy in
``build/l4/src`` by ``make l4-src``. It changes the default of ``LANES`` in
``lsh_tile`` from 3 to 4 and adds ``+lanes=4`` to every bench run of the
design files. The top instantiates ``u_tile0`` to ``u_tile3`` without a
parameter override, so the hardened tile is built with the default. The
testbench is the locked top-level testbench with the late change's and the
fix's testbench patches, run with ``+lanes=4`` on every run. The window's
unit testbench already runs at 4 lanes, and the tile's sets ``LANES`` to 4
itself.

The sign-off configurations are listed in the following table. Each holds
the limits of its frozen level, with the power workload named
``test=workload,seed=1,lanes=4``, and the tile and the top require
``FIGURE cycles_per_event`` of at most 800, the goal of section "Throughput"
at 4 lanes. The workload run gives 768 cycles, an overhead of 0.

==================  ===================  =====================  ================================
Configuration       Modes                Clocks                 Frozen
==================  ===================  =====================  ================================
``lsh_tile_l4``     ``func``, ``shift``  ``clk``                ports, pins, pin order, outline
                                                                of ``lsh_tile``
``lsh_merge_l4``    ``func``, ``shift``  ``clk``                ports, pins, pin order, outline
                                                                of ``lsh_merge``
``lsh_builder_l4``  ``func``, ``shift``  ``clk``, ``ring_clk``  nothing of its own
==================  ===================  =====================  ================================

The merge is reused as built, and ``lsh_merge_l4`` judges it again on the
four-lane workload, because at 768 cycles per event it reads the tiles' lists
more often than in its own sign-off run. The top takes the power and the
levels of each partition from its run on that workload: the tile's from
``lsh_tile_l4`` and the merge's from ``lsh_merge_l4``. The sum of the levels'
IR drops is taken from the reports of ``lsh_tile_l4`` and ``lsh_builder_l4``.

Schedule
--------

The search takes 12/``LANES`` = 3 cycles per hit, or 768 cycles per 256-hit
event. The arrival bank is busy for 256 + 4 + 256 = 516 cycles of each event,
which leaves 284 cycles of turnaround at 800 cycles per event, and the merge
read of 256 cycles plus its fill hides behind the search. Only the window
depends on the lane count. ``LANES`` appears in ``lsh_tile``, which passes it
on, and in ``lsh_window``, which derives C = 12/``LANES`` cycles per hit and
12 + ``LANES`` slots from it. The tile control and the event sequencer have
no parameter and act on done pulses, not on cycle counts, and no other RTL
file holds the depth 12, the lane count or a search length.

The three rules of section "Phases and banks" act at 4 lanes as follows.

1. Arrival of event e+1 waits until the sort of event e has read the arrival
   bank. The sort frees the bank two cycles after its last read, and the
   arrival starts in the next cycle with hits that wait in the input buffer.
2. Sort of event e+2 starts only after the search of event e has written its
   last list, which leaves the window 12·C + 9 = 45 cycles after the search
   of e+1 starts, and the sort starts in the next cycle. This rule binds in
   steady state. Each event waits 245 cycles between its prefix and its sort,
   which is the turnaround at 768 cycles per event (768 - 516 = 252, less 7
   cycles of pipeline stages).
3. Search of event e+2 starts only after the merge has issued the last read
   of event e. The merge issues it at cycle 306 of the search of e+1, and the
   tiles see the bank free at cycle 310, 458 cycles before the search of e+2
   needs it.

The steady state for back-to-back 256-hit events is given in the following
table for tile 0, in cycles from the cycle in which the window takes event e.
It repeats every 768 cycles with e advanced by one, in all four tiles alike.

==========  ===============================================  ==========================
Cycles      Phase                                            Bank
==========  ===============================================  ==========================
0 to 767    search of e, one slot every 3 cycles             sorted e mod 2, read
0 to 44     last lists of e-1, search done at 45             result (e-1) mod 2
46 to 306   sort of e+1, arrival bank free at 304            arrival, read, and sorted
                                                             (e+1) mod 2
47 to 812   lists of e                                       result e mod 2
48 to 310   merge read of e-1, launched at 48, reads 51 to   result (e-1) mod 2
            306, bank free in the tiles at 310
70 to 325   adjacency words of e-1 at the top's pins
305 to 563  arrival of e+2 and its counts                    arrival, written
563 to 569  prefix of e+2
569 to 813  e+2 waits for rule 2, its sort starts at 814
==========  ===============================================  ==========================

A stalled adjacency stream stretches the merge read, which issues reads only
against its 16 credits. The merge read of e starts at cycle 51 of the search
of e+1, and the search of e+2 needs result bank e mod 2 at cycle 768, so
about 455 cycles of ``adj_ready`` low cost nothing. Each further cycle holds
the search of e+2 by one cycle (rule 3), and the schedule goes on from there
at 768 cycles per event. No hit or word is lost.

An event of N hits is searched in 3N cycles, and events of 255 and 256 hits
follow each other without a gap. A 1-hit event takes one slot of 3 cycles,
and its list is written 45 cycles after its issue, but it does not bring the
next event forward. After a 256-hit event e and a 1-hit event e+1, the sort
of e+2 starts at cycle 46 of the search of e+1, once the search of e has
written its last list (rule 2), and it ends at cycle 306. Rule 3 keeps result
bank e mod 2 until cycle 310, so the search of e+2 starts 312 cycles after
that of e+1.

In the insertion loop of section "Window search schedule" the new hit
receives 4 candidates per cycle, one per lane, and each predecessor's list
accepts one candidate per cycle from the lane of its column. A list is loaded
at X+11 and its first candidate arrives at X+12, a margin of C - 2 = 1 cycle.

Size
----

The derivative's first synthesis, with the project's synthesis script at the
slow corner, is given in the following table beside the run record "Lane
count at the first synthesis" (frozen RTL, no late change) and the synthesis
of the fixed tile's RTL. Cells and area include the five macros, as in the
record, and slack is the synthesis estimate with ideal clocks and fan-out
wires.

====================  =====  ======  =========  ==========  ===========
Synthesis             LANES  Cells   Registers  Area (um2)  Worst slack
====================  =====  ======  =========  ==========  ===========
lane-count record     3      25,480  4,803      6,868       -87.9 ps
lane-count record     4      27,404  5,101      7,132       -95.4 ps
fixed tile            3      24,757  5,706      6,967.0     -52.7 ps
four-lane derivative  4      27,078  6,130      7,315.2     -36.5 ps
====================  =====  ======  =========  ==========  ===========

Without the macros the derivative has 27,073 function cells, 2,321 more than
the fixed tile and 12.8% over the estimate of 24,000 in section "Design". The
difference lies in the window, whose registers rise from 3,722 to 4,146,
while every other unit keeps its register count. The builder then holds
4 x 27,073 + 15,027 (merge) + 6,442 (top) = 129,761 function cells at
synthesis, against about 125,000 planned and 120,477 in release 1.2.

Floorplan and spare cells
-------------------------

The derivative is laid out anew in the frozen tile's frame, a die of
91.368 x 154.170 um with 563 rows of 1,652 sites. The five SRAM macros are
placed by the frozen tile's rules at its places. The 190 signal pins are copied from
the frozen tile's final DEF with their positions, layer (M5) and order, and
the floorplan stops if the two differ in their number of signal pins. The
strip beside the result banks keeps its soft blockages, because it holds the
spares for later metal-only fixes.

The expected utilization is given in the following table as standard-cell
area against the core's free area, 13,561 - 3,184 = 10,377 um2, with the
synthesized area taken without the macros' 3,117.4 um2 of the synthesis
library. The derivative's placed area is an estimate, scaled by the frozen
tile's ratio of placed to synthesized area (4,679.9 / 3,817.1 = 1.226).

==========  =================  =====  ============  ===========
Tile        Synthesized (um2)  Share  Placed (um2)  Share
==========  =================  =====  ============  ===========
frozen      3,817.1            36.8%  4,679.9       45.1%
fixed       3,849.6            37.1%  4,715.4       45.4%
derivative  4,197.9            40.5%  about 5,150   about 49.6%
==========  =================  =====  ============  ===========

The tile carries 32 spare groups as before, 20 in the strip (ten beside each
result bank) and 12 on the 3 by 4 grid, but each group holds 15 cells, 480 in
all and 1.8% of the function cells. The mix follows the metal-only fix, which
took 138 spares (22 AO22, 44 NAND2, 32 NOR2, 14 BUFx2, 12 INV, 10 AOI22,
4 OAI21 and no AOI21) and left the strip with no free AO22 or NAND2. The
following table gives the group and the counts in the strip region, which
holds the 20 strip groups and grid groups 30 and 31, against that use.

============  =========  ============  ================  ========
Cell          Per group  Strip region  Fixed tile, free  Fix took
                                       before the fix
============  =========  ============  ================  ========
``DFFHQNx1``  1          22            22                0
``NAND2x1``   3          66            44                44
``NOR2x1``    2          44            43                32
``AOI21x1``   1          22            22                0
``OAI21x1``   1          22            22                4
``AOI22x1``   1          22            22                10
``AO22x1``    2          44            22                22
``INVx1``     2          44            27                12
``BUFx2``     1          22            22                14
``TIELOx1``   1          22            22                0
total         15         330           268               138
============  =========  ============  ================  ========

All 480 are free at tape-out, because the late change and the cut are in the
RTL. A fix of the same logic would put its 32 multiplexers on AO22 cells and
leave 12 AO22 and 22 NAND2 free in the strip.

Scan chains
-----------

The tile keeps its four chains on the frozen scan ports, so its 6,130 scan
flops need chains of at least 6,130 / 4 = 1,532.5 flops. A chain of the
derivative therefore holds at most 1,533 flops, in place of the figure of
about 1,500 in section "Test", and the layout gives chains of 1,532 and 1,533.
Each scan load takes 33 shift cycles more than at 1,500 flops, 0.33 us at
100 MHz.

Clock gates
-----------

The tile's gates are those of section "Gated clocks". Only the window's slot
gates depend on ``LANES``, two per slot (``u_hit_gate`` and ``u_list_gate``)
in 12 + ``LANES`` slots, so the derivative has 65 gates against 63 at 3
lanes, as its synthesis reports. The five SRAM gates and the other 28
register gates are unchanged, and every gated group keeps its width. A tile
makes the same SRAM accesses per event at either lane count, so the SRAM
gates open more often at 800 cycles per event. The following table gives each
bank's accesses and the share of cycles with an access.

=========  ===========================================  ============  ==========
Bank       Accesses                                     1,024 cycles  800 cycles
=========  ===========================================  ============  ==========
arrival    256 writes and 256 reads, every event        50%           64%
sorted b   256 writes and 256 reads, every other event  25%           32%
result b   256 writes and 256 reads, every other event  25%           32%
=========  ===========================================  ============  ==========

Section "Power" gives about 45% and 23% in the workload window, which the
same scaling raises to about 58% and 29%.

Timing plan
-----------

The derivative keeps the frozen tile's constraints in the ``func`` and
``shift`` modes, with setup at SS with OCV and 27 ps of uncertainty and hold
at SS and FF. SLVT stays at most 25% of the cells (fixed tile 4.7%), static
IR drop at most 1% (0.41%), and routing on M1 to M6.

The window grows by one lane. Each lane's predecessor select narrows from 5
rows to 4, and the new hit's sort stage ranks 4 keys with 6 comparators
instead of 3 with 3, while its merge stage and each slot's insertion loop are
the same at every lane count. The lane-count record gave a synthesis slack of
-95.4 ps at 4 lanes against -87.9 ps at 3, with the RTL and script of that
time. The derivative's own synthesis gives -36.5 ps (total -4,574 ps),
against -52.7 ps (total -3,079 ps) for the fixed tile's RTL with the same
script. Its worst paths run from the new hit's ID register, whose net fans
out to 118 pins, into the sort stage's register, and from lane 3's row select
into its difference stage. The fixed tile's worst paths end in the prefix.

Power estimate
--------------

The estimate is made at 800 cycles per event in the workload window of
section "Power", where the top must draw at most 179 mW and the fixed top
``lsh_builder_metal`` draws 139.41 mW (33.57 mW per tile). The parts come
from the breakdown of release 1.1 by level, group and unit, and the cut adds
139.41 - 139.13 = 0.28 mW. Arrival, sort, merge read, merge, adjacency output
and SRAM accesses scale with the events per second, 1024/800 = 1.28. The
clock tree and leakage run in every cycle, the tree growing with the
registers (6,130 / 5,706 = 1.074) and the leakage being nearly all the
macros'. The window is busy in every cycle at both lane counts, but its work
per 256-hit event is fixed (2,994 distances and as many insertions), so its
flops and the tile's combinational logic, nearly all of it the window's,
scale with the events too. The SRAMs' fixed estimate does not depend on
activity. The following table gives the estimate.

===============================  ========  ===========================  ========
Part (four tiles unless named)   1.2 (mW)  Scaling                      Estimate
===============================  ========  ===========================  ========
SRAMs' fixed estimate            74.00     none                         74.00
SRAM clock pins                  16.56     1.28                         21.20
window flops and gates           13.05     1.28                         16.71
tile combinational               16.22     1.28                         20.76
other tile flops and gates       3.68      1.28                         4.71
tile clock tree                  7.83      1.074                        8.41
tile leakage                     2.68      none                         2.68
merge                            2.93      1.28, tree and leakage none  3.60
top's own cells                  2.18      1.28, tree and leakage none  2.61
distance cut                     0.28      1.28                         0.36
total                            139.41                                 155.0
===============================  ========  ===========================  ========

The estimate leaves 24.0 mW (13%) below the goal. A tile draws about 37.2 mW,
11% more than the fixed tile. The workload run at 4 lanes lasts 6,255 ns
against 8,094 ns at 3 lanes, because fill and drain do not shrink, which
raises the factor to 1.294 and the total to 155.8 mW. Counted as running all
the time, with only its 11% more registers, the window would give 150.2 mW.
Scaled with their accesses, the SRAMs would add 20.7 mW and leave about 3 mW,
so the SRAMs' model decides the margin.

The sign-off runs measure the figures of the following table in the workload
window. The tile's IR drop rises by a third against the fixed tile's 0.41%,
more than its power, so it cannot be scaled from the tile's total. Its worst
point lies among the cells, whose own power rises from 15.07 to 18.40 mW,
while the macros' fixed 18.5 mW stays as it is.

===================  =================================  =========
Figure               Estimate                           Measured
===================  =================================  =========
tile power           37.2 mW                            36.90 mW
merge power          3.60 mW                            3.69 mW
top power            155.0 mW, 155.8 mW in the window   153.76 mW
tile IR drop, worse  none                               0.54%
top IR drop, worse   none                               0.70%
===================  =================================  =========

Top level
---------

``lsh_builder_l4`` takes the derivative tile's views four times and the
merge's views as built, with the frozen top's netlist. The top's own layout
is kept equal to the frozen top's where its timing allows. Its tree was
balanced to the frozen tile's insertion delay (264 ps largest and 201 ps
smallest in the tile's timing view at SS, the tiles' registers clocked 38 ps
before the top's). The derivative's tree is built anew for 6,130 registers
instead of 5,706, so a change in its insertion delay is the risk. Flat timing
across the levels at SS and FF in both modes is the check, and the top's
layout changes only where that check fails.

1.2 GHz grade
=============

The 1.2 GHz grade is the four-lane derivative of section "Four-lane
derivative" closed with ``clk`` at 1.2 GHz, 30 times the bunch-crossing
clock. Its function is the derivative's (``LANES`` = 4, the late change and
the distance cut), so a 256-hit event still takes 768 cycles, now 640 ns.
The SDC's period is 833.33 ps, since the specification's limit of
0.83333 ns is the longest period allowed and 1/1.2 GHz lies 3 fs above it.
Every other target holds as in section "Timing budgets": SS at 0.63 V and
100 C with OCV, hold also at FF, 27 ps of setup and 8 ps of hold
uncertainty, ``ring_clk`` at 50 MHz, scan shift at 100 MHz, the I/O budgets
in nanoseconds, SLVT at most 25% of the cells at each level, the layers,
the IR drop shares and a result read latency of at most 6 cycles.

Sources and sign-off
--------------------

The sources are a fourth patch set, ``eco/g1200``, applied after the
derivative's to a copy in ``build/g1200/src`` by ``make g1200-src``. It
changes no RTL. It sets the first clock's ``period_ns`` and ``target_ns`` of
the three design files to 0.83333 and the functional period of the three
SDC files to 833.33 ps, and moves the partitions' port budgets to 610 ps
outside (section "Port budgets" below). The top's bound on the resets'
wire to their synchronizers follows the period (``$core_period``). The testbench's run list is the
derivative's, since the sign-off adds ``+period_ns`` itself, so the workload
run keeps the name ``test=workload,seed=1,lanes=4``. The released sources
and constraints are unchanged.

The grade drops into the same slot. Tile, merge and top keep the outline,
ports, pins and pin order of their frozen levels, so the top's floorplan,
the partitions' placement in it, the channels and the power grid stay. The
tile and the merge are synthesized and laid out anew in their frozen frames,
each with its own cells, wires and clock tree, and each takes its signal
pins from its frozen final DEF. The top keeps the frozen top's layout with
the grade's partition views, as long as the checks of this section pass on
it. Every synthesis and layout stage of the grade runs in
``build/g1200/run``, whose ``constraints`` folder is the copy's.

The sign-off configurations are listed in the following table. The top
takes the power and the levels of its partitions from their 1.2 GHz runs.

====================  ===================  =====================  ===============================
Configuration         Modes                Clocks                 Frozen
====================  ===================  =====================  ===============================
``lsh_tile_1200``     ``func``, ``shift``  ``clk``                ports, pins, pin order, outline
                                                                  of ``lsh_tile``
``lsh_merge_1200``    ``func``, ``shift``  ``clk``                ports, pins, pin order, outline
                                                                  of ``lsh_merge``
``lsh_builder_1200``  ``func``, ``shift``  ``clk``, ``ring_clk``  ports, pins, pin order, outline
                                                                  of ``lsh_builder``
====================  ===================  =====================  ===============================

Port budgets
------------

At 892.857 ps the partitions' worst paths were port paths held to 670 ps
outside: a port buffer and one or two hold buffers between the pin and its
register, which neither sizing nor a Vt swap removes. The grade therefore
gives the budgets in picoseconds and keeps the inside share. Every
partition port is registered at its pin, keeps 223 ps inside and leaves
833.33 - 223 = 610 ps outside, in the SDC (``set external 610.0``) and in
the sign-off's port budgets (``input_ns`` and ``output_ns`` of 0.610). One
set serves all four tile contexts and the merge. The top's wires between
the partitions take the 60.5 ps by which their share shrinks, since every crossing
kept at least +151.0 ps in flat timing at 892.857 ps. Flat timing across the levels
is the check of that assumption. The partitions' timing views are
written in ``func`` mode, where ``scan_in`` is false, so the top's own
timing does not see the partitions' scan inputs in ``shift`` mode; flat
timing in ``shift`` mode at SS and FF is their check.

Placed timing
-------------

The first placement of each level at 833.33 ps came from the four-lane RTL
as it stands, synthesized for the new period, with scan flops, clock gates,
OCV and uncertainty in place. The following table gives the worst setup
slack by class at SS, first for the derivative's final layouts timed at the
new period (the tile of ``build/l4`` and the frozen merge, with the grade's
constraints), then for the grade's placement and its final layout. The top
is the frozen top's layout with the grade's views, so only its final figure
is given.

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

The derivative's tile fails at the new period in the prefix sum and the
window: the bucket counters and the prefix group register into the partial
sums (-44.1 ps, with 461.5 ps of total negative slack in the tile and
1,846.5 ps flat), the partial sums back into the counters (-24.0 ps), the
one-cycle insertion loop of the window entries (-18.4 ps) and the window's
sorted group (-6.5 ps). The cause is the synthesis target: the derivative
was mapped for 892.857 ps, and its adders and comparators carry no more
speed than that period asked for. Synthesized for 833.33 ps, the same RTL
gives 27,150 cells (72 more) and 7,318.2 um2 (+2.9 um2). The synthesis
estimate is met by 1 ps on the insertion loop (``u_window.accumulated``
into ``u_window.slot[14].u_entry.list``), and the placed tile keeps +45.0 ps
in the prefix and +75.1 ps in that loop. The merge's sort network, which
the plan held to be wire-bound, keeps +17.6 ps at placement. The port paths
after the clock tree are a port buffer and hold buffers behind the 610 ps
budget, as expected. The top's worst path runs from ``adj_ready``, behind
its fixed 400 ps input delay, through two hold buffers and the output
stage's count adder into ``u_adj_output.count``, as the plan foresaw.

Flat timing counts the top's port budgets from the mean clock arrival of
all registers, the tiles' included, which are clocked about 44 ps before
the top's. It therefore reads the ``adj_ready`` path 32.4 ps better
(+35.0 ps) than the top's own timing, and only the top's sign-off judges
it. Across the partitions flat timing keeps +79.1 ps (top to ``u_tile3``)
at the new period, against +151.0 ps in the derivative at 892.857 ps: the
wires between the levels lose the 60.5 ps by which the inside share grows,
and 12.4 ps more because the grade's merge registers are clocked 57 ps
after the tiles', against 39 ps before.

No class fails at placement, so the grade needs no RTL change. The prefix
sum keeps its four cycles and no register is added, so the schedule, the
read latency of 4 cycles and the throughput of 768 cycles per event stay
those of section "Four-lane derivative", and the merge's credit loop keeps
its 16 credits. The planned fifth prefix cycle and register stations were
not needed. After routing, the flow's final stage swaps cells on paths
below +10 ps to LVT on the routed database, which keeps every footprint and
pin: 72 cells in the tile and none in the merge.

Power estimate
--------------

The estimate scales the four-lane sign-off breakdown of release 1.3.1
(153.76 mW at 892.857 ps) with the clock. The SRAM estimates of section
"Power" hold at 1.12 GHz, so the grade's limits scale them to 4.29 mW per
256x64 macro and 2.68 mW per 256x34 macro. Every other dynamic part, the
macros' clock pins included, scales with the frequency, 1.2/1.12 = 1.0714,
since the cycles per event do not change. Leakage does not scale. The
following table gives the estimate.

==================================  ========  =========
Part                                1.3.1     Estimate
==================================  ========  =========
SRAM estimate (four tiles)          74.00     79.36
tile dynamic (four tiles)           70.89     75.95
tile leakage (four tiles)           2.72      2.72
merge                               3.69      3.95
top's own cells                     2.47      2.64
total                               153.76    164.62
==================================  ========  =========

The estimate leaves 14.4 mW below the goal of 179 mW for the closure's
swaps and sizing. A tile draws about 39.5 mW. The sign-off runs measure the
figures of the following table in the workload window, which lasts 5,838 ns
at the new period.

===================  ==========  =========
Figure               Estimate    Measured
===================  ==========  =========
tile power           39.5 mW     39.47 mW
merge power          3.95 mW     4.07 mW
top power            164.62 mW   164.59 mW
tile IR drop, worse  none        0.43%
top IR drop, worse   none        0.75%
===================  ==========  =========

The merge's own clock tree, built anew for the grade, draws 0.84 mW against
the 0.70 mW of the derivative's tree scaled with the clock.

Area and scan
-------------

The frames are frozen, and the floorplan check holds a placed level to its
starting utilization plus 10 points: 63.0% in the tile and 60.0% in the
merge. The grade holds every later stage to the same limits and to 25%
SLVT (``make g1200-stage-figures``, which records the utilization, the SLVT
share and the standard cells' leakage at SS at each stage), since the
clock tree and the repairs add several points after the check. The flow's
repairs at placement, after the clock tree and after routing choose
between sizing, buffering and Vt swaps path by path; a stage of Vt swaps
alone, which costs no area, comes last, on the routed database.

The tile keeps the derivative's 6,130 flops, so its chains on the four
frozen scan ports stay at 1,532 and 1,533 flops, the bound of section
"Four-lane derivative". A register added to the tile would need a new
chain bound first; registers that the grade needs go into the top (two
chains of about 1,160 flops) or the merge (four chains of 1,277).

Sign-off
========

The sign-off configurations are listed in the following table. Each has
locked limits. The configurations of the late change and of the distance cut
hold the same limits as the frozen levels. The changed tile's configuration
adds a ``[frozen]`` table that keeps the ports, pins, pin order, outline,
placement and clock tree of the frozen tile, with the ECO's removed cells as
its only exceptions. The fixed tile's ``[frozen]`` table keeps the ports,
pins, pin order, outline, base layers and clock tree of the changed tile and
its layers V4, M5, V5 and M6, with no exceptions. Both changes lie inside the
tile, so neither top freezes anything of its own; each top's layout is the
frozen top's, which a project check compares byte for byte.

=====================  ===================  =====================  ====================
Configuration          Modes                Clocks                 Start database
=====================  ===================  =====================  ====================
``lsh_tile``           ``func``, ``shift``  ``clk``                none
``lsh_merge``          ``func``, ``shift``  ``clk``                none
``lsh_builder``        ``func``, ``shift``  ``clk``, ``ring_clk``  none
``lsh_tile_eco``       ``func``, ``shift``  ``clk``                frozen ``lsh_tile``
``lsh_builder_eco``    ``func``, ``shift``  ``clk``, ``ring_clk``  none
``lsh_tile_metal``     ``func``, ``shift``  ``clk``                changed ``lsh_tile``
``lsh_builder_metal``  ``func``, ``shift``  ``clk``, ``ring_clk``  none
=====================  ===================  =====================  ====================

The project's own scripts measure what the sign-off command does not:

* flat timing across the levels with extracted parasitics,
* the utilization of each partition, channel widths, pin sides and order,
  macro orientation and routing layers,
* a scan shift simulation through every chain,
* a short four-state simulation in which no control output is unknown after
  reset,
* the SLVT share,
* the result read latency,
* the sum of the levels' IR drops,
* the throughput goal, from the workload run's figures,
* the spare cells' count, mix, places and ties, and after the late change
  the spares used and free by cell type and place,
* the worst paths and the clock figures of each level and flat,
* for the late change, the ECO tile's LEF frame against the frozen tile's,
  the ECO top's layout against the frozen top's, and the removed cells
  against the sign-off's exceptions.
* for the distance cut, the fixed tile's LEF frame against the frozen
  tile's, the fixed top's layout against the frozen top's, and every net's
  wire from V4 up against the changed tile's.
