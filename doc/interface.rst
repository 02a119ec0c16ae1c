==================================
Chital-LSH Interface Specification
==================================

.. sectnum::
   :suffix: .

The graph builder ``lsh_builder`` takes the hits of an event on a 40-bit
valid/ready stream and returns one 136-bit adjacency word per hit on a second
stream, both in the ``clk`` domain. Its configuration is written, and its
status read, through a register ring in the ``ring_clk`` domain. The word
formats and the function are those of the Chital-LSH Specification, section
"Function". This document gives what is seen at the ports of the builder and of
its two partitions.

Top-level ports
===============

The ports of ``lsh_builder`` are listed in the following table in RTL port
order. Widths are in bits.

================  ===  =====  ============  =====  ================================
Port              Dir  Width  Clock         Edge   Meaning
================  ===  =====  ============  =====  ================================
``clk``           in   1                    north  core clock, 892.857 ps
``rst_n``         in   1      async         north  core reset, active low
``hit_valid``     in   1      ``clk``       north  hit stream valid
``hit_last``      in   1      ``clk``       north  last hit of the event
``hit_data``      in   40     ``clk``       north  hit word
``adj_ready``     in   1      ``clk``       north  adjacency stream ready
``hit_ready``     out  1      ``clk``       north  hit stream ready
``adj_valid``     out  1      ``clk``       north  adjacency stream valid
``adj_data``      out  136    ``clk``       north  adjacency word
``ring_clk``      in   1                    west   ring clock, 20 ns, asynchronous
                                                   to ``clk``
``ring_rst_n``    in   1      async         west   ring reset, active low
``ring_in``       in   1      ``ring_clk``  west   ring serial input
``ring_shift``    in   1      ``ring_clk``  west   ring control
``ring_update``   in   1      ``ring_clk``  west   ring control
``ring_out``      out  1      ``ring_clk``  west   ring serial output, R[0]
``scan_mode``     in   1      static        west   1 in shift mode
``scan_en``       in   1      static        west   scan shift enable
``scan_in``       in   23     see text      west   scan chain inputs
``scan_out``      out  23     see text      west   scan chain outputs
================  ===  =====  ============  =====  ================================

The stream pins form one group on the north edge in the graph engine's frozen
order, inputs first and each bus LSB first, from west to east:
``hit_valid``, ``hit_last``, ``hit_data[0]`` to ``hit_data[39]``,
``adj_ready``, ``hit_ready``, ``adj_valid``, ``adj_data[0]`` to
``adj_data[135]``. ``clk`` and ``rst_n`` stand just west of the group.

Scan bit 22 belongs to ``ring_clk`` and bits 21 to 0 to ``clk``. Inputs are
sampled, and outputs change, on the rising edge of the port's clock. The
budgets at the pins are given in the Chital-LSH Specification, section
"Timing budgets".

Streams
=======

Transfer rule
-------------

Both streams are valid/ready. A transfer happens on a rising ``clk`` edge at
which valid and ready are both high. Once valid is high, valid and data must
hold until the transfer, and the builder keeps to the same rule on the
adjacency stream. Ready may rise and fall in any cycle, with or without valid.
``hit_ready`` and ``adj_valid`` come from registers and do not depend
combinationally on ``hit_valid`` or ``adj_ready``. While ``hit_valid`` is low,
``hit_last`` and ``hit_data`` are ignored.

Hit stream
----------

Each transfer carries one hit. An event ends with the hit that has
``hit_last`` set, or with its 256th hit when ``hit_last`` is not set, and the
next transfer starts a new event. Hits of one event may be separated by any
number of idle cycles. ``hit_ready`` falls while the tiles cannot take hits,
for example while the arrival of an event waits for the sort of the one before.

Adjacency stream
----------------

Each transfer carries one word. For an event of N hits the builder sends N
words with own IDs 0 to N-1 in ascending order, and the events follow in the
order of their hits. A protocol-error event still produces N words with own IDs
0 to N-1, and only their entries are undefined.

Each entry of a word is {code, ID}, with the distance code of the Chital-LSH
Specification, section "Distance code". The frozen design sends the saturating
linear code, and the design after the late change sends the exponent and
mantissa code (real codes ``8'h00`` to ``8'hEF``, and ``8'h00`` to ``8'hAF``
with the distance cut from release 1.2). An empty entry is
{``8'hFF``, own ID} in both. A real entry can also carry ``8'hFF`` in the
linear code, so the graph engine must recognize empty entries by their ID.

Backpressure
------------

``adj_ready`` may be low for any number of cycles starting in any cycle, and
``hit_valid`` may be low likewise. No word or hit is lost or repeated, and the
order is kept. The merge reads the tiles only against credits for its output
queue, and the top's output stage holds all words in flight, so any pattern of
``adj_ready`` is allowed.

Configuration ring
==================

Chain
-----

The ring is a 236-bit chain R[235:0] clocked by ``ring_clk``. Its fields are
listed in the following table.

===========  =====  ===========================================================
Bits         Width  Field
===========  =====  ===========================================================
R[47:0]      48     projection of tile 3 (``u_tile3``)
R[95:48]     48     projection of tile 2 (``u_tile2``)
R[143:96]    48     projection of tile 1 (``u_tile1``)
R[191:144]   48     projection of tile 0 (``u_tile0``)
R[231:192]   40     status word, loaded by a status capture
R[235:232]   4      distance shift, common to all tiles
===========  =====  ===========================================================

Physically the chain runs from ``ring_in`` through the global station, which
holds R[235:192], and then the stations of tile 0, 1, 2 and 3 to ``ring_out``.
A tile's station holds its 48 projection bits.

Controls
--------

``ring_shift`` and ``ring_update`` are sampled on each rising ``ring_clk``
edge, with the actions given in the following table.

==============  ===============  ==============================================
``ring_shift``  ``ring_update``  Action on the rising edge
==============  ===============  ==============================================
0               0                none
1               0                shift, R <= {``ring_in``, R[235:1]}
0               1                commit
1               1                status capture request
==============  ===============  ==============================================

``ring_out`` is R[0] from its register. The host therefore shifts the LSB
first and reads the old R[0] first. After k shifts ``ring_out`` shows the old
R[k]. To load a configuration the host shifts all 236 bits and then commits.
Shifting changes only R, and the configuration in use changes only at a commit.

``ring_clk`` may stop between host operations. Rules given in ``ring_clk``
edges or cycles count rising edges, except that the 2 ``ring_clk`` cycles of
the commit rules in section "Commit" are 40 ns. A commit completes on the core
side without further ``ring_clk`` edges.

Commit
------

On a commit the ring copies the configuration fields (the shift and the four
projections) into an update register and flips a commit toggle. The status
field is not part of the configuration and is ignored. The toggle is
synchronized into ``clk``, and on its change the four core-side copies, one
beside each tile, load the update register in the same ``clk`` cycle.
Consecutive commits must be at least 2 ``ring_clk`` cycles apart, so that the
update register is stable while the core side loads it.

An event uses one configuration throughout. The tiles take the core-side copy
in the cycle in which the event's first hit enters their arrival, and all four
take it in the same cycle. A commit that lands while events are in flight
therefore takes effect from some event on and never inside one. Seen at the
ports, each event matches one configuration entirely (a committed one or the
defaults), and once an event has used a configuration no later event uses an
older one.

A commit applies at the latest to the first event whose first hit is offered
(``hit_valid`` high) 2 ``ring_clk`` cycles or more after the commit edge. With
the builder idle (every earlier event delivered), an event whose first hit is
transferred 2 ``clk`` cycles or more before the commit edge uses the older
configuration. Note that an event whose hits were all accepted before a commit
can still use it, because the hits may wait in the input stages while the
tiles finish the previous sort.

Status capture
--------------

A capture request is a rising edge with ``ring_shift`` and ``ring_update``
both high. It neither shifts nor commits. The request toggle is synchronized
into ``clk``, where the status word is copied into a hold register in one
cycle and an acknowledge toggle flips. The acknowledge is synchronized into
``ring_clk``, and R[231:192] then loads the hold register. The host must keep
``ring_shift`` and ``ring_update`` low on the 6 rising edges after the request.
From the 7th edge R[231:192] holds the status word and the host may shift it
out. Status bit 0 appears at ``ring_out`` after 192 shifts.

At the functional clocks the core side answers within about 5 ``clk`` cycles,
well inside one ``ring_clk`` cycle, and the acknowledge then passes two
synchronizer stages, so the load comes by the fourth edge after the request.
The wait of 6 edges keeps two in reserve. A host that wants to keep R can feed
``ring_out`` back to ``ring_in`` for a full 236 shifts.

The status word is listed in the following table.

===========  ==========  ======================================================
Status bits  Ring bits   Field
===========  ==========  ======================================================
[15:0]       R[207:192]  events completed
[38:16]      R[230:208]  hits completed
[39]         R[231]      protocol-error flag
===========  ==========  ======================================================

Hits completed counts adjacency words transferred at the adjacency port.
Events completed counts events whose last word was transferred. Both counters
wrap. The flag is sticky and is set by any protocol-error event no later than
the transfer of that event's last word. All three are cleared by the core
reset only.

Resets and defaults
===================

Both resets must be applied after power-up. Until the ring reset, the ring
bits, the update register, the commit toggle, the core-side copies and the
capture handshake are unknown, and so are the configuration of the first
events and the first capture.

The resets, their minimum lengths and their reach are given in the Chital-LSH
Specification, section "Resets". The minimum is 16 ``clk`` cycles for
``rst_n``, and 4 ``ring_clk`` cycles and 16 ``clk`` cycles for
``ring_rst_n``. No port accepts a transfer while the logic behind it is in
reset. ``rst_n`` acts through a two-stage synchronizer, so the core reset is
asserted from the second rising ``clk`` edge at which the pin is low.
``hit_ready`` and ``adj_valid`` are low from that edge until the reset has
passed through all levels. Transfers at the first two edges with ``rst_n`` low
can still take place.

The state after each reset is given in the following table.

================================  ===============  ===========================
Item                              After ``rst_n``  After ``ring_rst_n``
================================  ===============  ===========================
``hit_ready``                     0, then 1        unchanged
``adj_valid``                     0                unchanged
events in flight                  dropped          kept
status counters and flag          0                unchanged
ring bits R, ``ring_out``         unchanged        0
update register                   unchanged        0
core-side copies                  unchanged        0 (projection 0, shift 0)
configuration of latched events   dropped          kept
================================  ===============  ===========================

With the default projection all hashes are 0, so all hits fall in bucket 0
and the sorted order is the ID order.

``hit_ready`` rises within 16 ``clk`` cycles after ``rst_n`` rises, and the
first hit may be offered in the first cycle in which ``hit_ready`` is high.
After ``ring_rst_n`` rises the ring ignores ``ring_shift`` and
``ring_update`` on the first 3 rising ``ring_clk`` edges, and the host may use
them from the 4th. The count holds when ``ring_rst_n`` rises within the ring
input budget, and a release at another phase can add one ignored edge. Both resets may be asserted together, and each then acts as
it does alone.

Partition ports
===============

Every input and output of a partition is registered inside the partition at
its pin, with no logic between the port and the register, and ``rst_n`` is
registered the same way. All partition ports are on ``clk``. In the RTL a
partition's ``scan_out`` is tied to 0 and its ``scan_in`` is unread, because
the chains are stitched in the layout.

Round tile
----------

The ports of ``lsh_tile`` (parameter ``LANES``, default 3, and 4 in the
four-lane derivative) are listed in the following table.

=====================  ===  =====  ============================================
Port                   Dir  Width  Meaning
=====================  ===  =====  ============================================
``clk``                in   1      core clock
``rst_n``              in   1      core reset from the top's reset stages
``scan_en``            in   1      scan shift enable
``scan_in``            in   4      scan chain inputs
``scan_out``           out  4      scan chain outputs
``bc_valid``           in   1      broadcast hit valid
``bc_last``            in   1      last hit of the event
``bc_data``            in   40     hit word
``bc_ready``           out  1      tile can take hits
``cfg_proj``           in   48     projection from the core-side copy
``cfg_shift``          in   4      distance shift from the core-side copy
``rd_en``              in   1      result read enable
``rd_bank``            in   1      result bank to read
``rd_addr``            in   8      hit ID to read
``rd_data``            out  64     result-bank word
``seq_search_done``    out  1      pulse, search of an event finished
``seq_search_last``    out  8      N-1 of that event
``seq_result_free``    in   1      pulse, oldest unread result bank read
=====================  ===  =====  ============================================

Merge
-----

The ports of ``lsh_merge`` are listed in the following table.

=====================  ===  =====  ============================================
Port                   Dir  Width  Meaning
=====================  ===  =====  ============================================
``clk``                in   1      core clock
``rst_n``              in   1      core reset from the top's reset stages
``scan_en``            in   1      scan shift enable
``scan_in``            in   4      scan chain inputs
``scan_out``           out  4      scan chain outputs
``rd_en``              out  1      result read enable, to all tiles
``rd_bank``            out  1      result bank to read
``rd_addr``            out  8      hit ID to read
``rd_data``            in   256    tile k's word in [64k+63:64k]
``seq_event_valid``    in   1      pulse, next event ready to merge
``seq_event_last``     in   8      N-1 of that event
``seq_event_done``     out  1      pulse, last read of an event issued
``adj_valid``          out  1      adjacency word valid
``adj_data``           out  136    adjacency word
``adj_ready``          in   1      top's output stage can take words
=====================  ===  =====  ============================================

Broadcast
---------

The top holds one broadcast register. It launches a hit to all four tiles in
the same cycle, with ``bc_valid`` high for one cycle per hit, and only in a
cycle in which its registered copy of each tile's ``bc_ready`` is high. The
tile has no per-cycle handshake. Every cycle with ``bc_valid`` high at the
tile's port is a hit that the tile must take. ``bc_last`` is high on the
event's last hit, and the top sets it on the 256th hit when ``hit_last`` was not
set. ``bc_data`` has the format of ``hit_data``.

The path from the tile's ``bc_ready`` register through the top's copy and the
broadcast register to the tile's port register is a round trip in which up to
4 hits can arrive after the cycle in which the tile decides to lower
``bc_ready``. The tile lowers it early enough to absorb them. It keeps
``bc_ready`` low while its arrival cannot take hits and while it is in reset.

Configuration
-------------

``cfg_proj`` and ``cfg_shift`` come from the top's core-side copy beside each
tile and are registered at the tile's port. All four copies change in the same
cycle. The tile takes its arrival copy in the cycle in which an event's first
hit enters its arrival.

Result read
-----------

The merge's address register drives ``rd_en``, ``rd_bank`` and ``rd_addr``,
and the top wires them to all four tiles with no register between. The read
latency is given in the following table, with cycle 0 the cycle in which the
merge's address register holds the request.

=====  ===================================================================
Cycle  Register holding the request or its data
=====  ===================================================================
0      merge address register
1      tile port register
2      result bank (the SRAM took the address at the start of the cycle)
3      tile output register, driving ``rd_data``
4      merge input register
=====  ===================================================================

At the tile's own ports, ``rd_data`` holds in cycle 3 the word of bank
``rd_bank`` at ``rd_addr`` requested at the port in cycle 0. After a cycle with
``rd_en`` low, ``rd_data`` is undefined three cycles later.

The word is the hit's list in the result-bank format, four entries of {code,
ID} coded as in the adjacency word. The tile writes the linear code in the
frozen design and the exponent and mantissa code after the late change. From
release 1.2 it writes the entries that the distance cut removes as empty
entries.

Sequencing
----------

``seq_search_done`` is a one-cycle pulse from a tile when its search of an
event has written the event's last list, and ``seq_search_last`` carries that
event's N-1 in the same cycle. The top counts these pulses per tile, with at
most two events pending per tile. When all four tiles have reported the next
event, the top sends ``seq_event_valid`` to the merge for one cycle with that
event's N-1 on ``seq_event_last``. Events reach the merge in order, and the
merge's k-th event reads result bank k mod 2, which the tiles' k-th event
wrote.

``seq_event_done`` is a one-cycle pulse from the merge once the address of the
event's last read has left its address register. The top relays it through a
register to each tile's ``seq_result_free``. The result bank of the oldest
unread event is then free for the search of the event two later. The pulse
reaches the tile's logic after the SRAM has taken the last read address.

Adjacency between merge and top
-------------------------------

The merge registers ``adj_ready`` at its port and may hold ``adj_valid`` high
in a cycle only while that registered copy is high. Every cycle with
``adj_valid`` high at the top's input register is a word that the top must
take. The top's output stage keeps a skid queue and lowers ``adj_ready`` early
enough to absorb the words in flight, up to 4. Inside the merge a read is
issued only while the output queue has room for all words in flight, because
the read and sort pipeline cannot stall once a read is issued.

Ordering of requests
====================

The following table lists the cases where two requests can meet on one
address or resource, with the outcome or a statement that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Sorted bank, sort of e+2 against search of e
     - They do not meet. Sort of e+2 starts only after the search of e has written
       its last list.
   * - Result bank, search of e+2 against merge read of e
     - They do not meet. Search of e+2 starts only after ``seq_result_free`` for e.
       In one cycle the search writes one result bank and the merge reads the
       other.
   * - Arrival bank, arrival of e+1 against sort of e
     - They do not meet. The sort of e reads all N entries before the arrival of e+1
       writes any, and ``hit_ready`` falls meanwhile.
   * - Commit against an event boundary
     - The event uses the old or the new configuration entirely. Once an
       event uses the new one, all later events do.
   * - Two commits
     - Allowed at least 2 ``ring_clk`` cycles apart. The later one wins, and
       an event may skip an intermediate configuration.
   * - Shifting against the configuration in use
     - Shifting changes only R. Events keep using the last committed
       configuration.
   * - Status capture against counting
     - The hold register is a consistent snapshot of all three fields taken in
       one ``clk`` cycle. Whether a word transferred in that cycle is counted is
       free.
   * - Shift or commit within 6 edges of a capture request
     - Not allowed. R[231:192] is then undefined.
   * - Status capture against a core reset
     - The request is answered once. The word holds the counts from before the
       reset, zeros, or counts of traffic after the reset, each field from the
       same cycle.
   * - Status capture against a ring reset
     - The capture is lost and R reads 0. The host repeats it from the 4th
       edge after the reset.
   * - Commit against a core reset
     - The commit completes and the core-side copies load, so events after the
       reset use the new configuration.
   * - Commit against a ring reset
     - The core-side copies hold the defaults once the ring reset has ended.
   * - Backpressure in any cycle, on either stream
     - No hit or word is lost or repeated, and the order is kept.
   * - Core reset against a hit transfer
     - An event that has not delivered its last word by the second edge with
       ``rst_n`` low is dropped, including a hit taken at the first or second
       edge. The first hit taken after the reset starts a new event.
   * - Core reset against a word transfer
     - A word taken at the first or second edge with ``rst_n`` low stays
       delivered. No
       further word of a dropped event appears, and the first word after the
       reset is own ID 0 of the first event whose hits followed the reset.
   * - Ring reset against a shift
     - R is cleared, and controls on the first 3 edges after the reset are
       ignored.
   * - Protocol-error event against the next event
     - The next event is processed normally.
