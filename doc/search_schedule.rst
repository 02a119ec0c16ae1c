Window search schedule
======================

The window search (``lsh_window``) walks the sorted bank of one event and
builds every hit's list of its four nearest neighbors. Each hit is compared
with the 12 hits before it in sorted order, and each comparison is a
candidate for both hits. ``LANES`` distance lanes each compare one pair per
cycle, so one hit takes C = 12/``LANES`` cycles. The search never stalls.
It runs from event to event without a gap, and the hits of the old event
drain from the window while the new event fills it.

Window organization
-------------------

The window holds S = 12 + ``LANES`` slots in C + 1 rows of ``LANES``
columns. Slot positions are counted from reset. The position m occupies slot
m mod S, which is row (m mod S) div ``LANES`` and column m mod ``LANES``.
Lane l serves the slots of column l only, so a predecessor's list takes
candidates from one fixed lane and needs no input multiplexer. A position
is a real slot when it carries a hit, and an empty slot when it only moves
the window on after an event's last hit.

Every slot holds the hit (coordinates and ID), the event's result bank, its
shift, a flag for the event's last hit, a live flag and the sorted list of
four keys. A key is {distance[17:0], neighbor ID[7:0]} and compares as one
26-bit unsigned number, so a tie in distance goes to the lower ID. An empty
entry is {18'h3FFFF, own ID}. It sorts after every real candidate, because
the largest squared distance is 260,100.

The following table gives the sizes for each allowed lane count.

========  ==============  ==========  =======  ==========================
LANES     cycles per hit  slot rows   slots    cycles per 256-hit event
========  ==============  ==========  =======  ==========================
3         4               5           15       1,024
4         3               4           16       768
6         2               3           18       512
========  ==============  ==========  =======  ==========================

Visiting order
--------------

The lanes visit the predecessors farthest first. In phase f of a hit
(f = 0 to C - 1), the lanes compare it with the predecessors at distances
12 - f·\ ``LANES`` down to 13 - (f + 1)·\ ``LANES``. The predecessor at
distance d lies in column (m - d) mod ``LANES`` of the new hit's position m.
A comparison is valid only when d is at most the new hit's index in its
event, so no pair crosses an event boundary and empty slots take part in no
comparison.

The following table lists the distances that each phase covers.

========  ============  ============  ============  ============
LANES     phase 0       phase 1       phase 2       phase 3
========  ============  ============  ============  ============
3         12, 11, 10    9, 8, 7       6, 5, 4       3, 2, 1
4         12 to 9       8 to 5        4 to 1
6         12 to 7       6 to 1
========  ============  ============  ============  ============

Farthest first means that the nearest predecessor, which is often the
nearest neighbor, is met in the last phase. The new hit's list is therefore
complete before its successor's candidate arrives. It also means that the
slot 12 places back takes its last candidate in the first phase, so it can
be read out early in the slot.

Pipeline
--------

Each slot is issued in one cycle, called X here, and all later work of
that slot follows at fixed offsets. Work in phase f takes place f cycles
after the offset given for phase 0. The following table lists the stages.

======  ===========  ==========================================================
Stage   cycle        work
======  ===========  ==========================================================
issue   X            the slot is chosen (real, empty or none), and the read
                     address of a real slot is registered
A       X+1          ``srd_en`` is high, and the bank takes the address
B       X+2          read data are valid and registered at the end of the
                     cycle, and the lane selects are registered
L0      X+3+f        the lanes select their predecessors and form the signed
                     differences, and in phase 0 the new hit is written into
                     its slot
L1      X+4+f        the lanes form the partial squares of each difference
L2      X+5+f        the lanes reduce the twelve partial squares to two rows
L3      X+6+f        the lanes add the two rows into the 18-bit distance
K       X+7+f        each predecessor inserts the new hit as a candidate, and
                     the lane group's candidates are ranked and sorted
M       X+8+f        the sorted group is merged into the new hit's running
                     list, and in phase 0 the slot 12 places back is read out
W       X+C+8        the new hit's finished list is loaded into its slot
======  ===========  ==========================================================

The list output registers carry the read-out slot in cycle X+9, so
``lst_valid`` for position m is high 12·C + 9 cycles after the issue of m.
``evt_done`` is high in the cycle after the event's last ``lst_valid``.

Insertion and the new hit's list
--------------------------------

A predecessor's list takes at most one candidate per cycle. The candidate
is compared with the four keys in parallel, and the list shifts behind the
first key that is larger. This is a one-cycle loop and the slowest path of
the window. A key equal to one in the list is placed behind it. Every key
comparison of the window is built as a five-level tree of bit-pair decisions
rather than a chain through the 26 bits.

The new hit receives ``LANES`` candidates per cycle. Its list is built in
two feed-forward stages and is never inserted into. The sort stage ranks
the lane group by all pairwise comparisons and keeps the four smallest
keys, filling with empty entries at three lanes. The merge stage places each
key of the running list and of the sorted group from the number of keys of
the other list ahead of it, using only the ten pairs that can decide one of
the four front places. Both lists are sorted, so that number is read from
two neighbouring comparisons and is never counted. Phase 0 restarts the running list. Equal keys are
ranked by input order, so ties never leave a place unfilled.

The following table gives, relative to the issue X of hit p, the cycles at
whose end p's slot is written.

========  ====================  ==========================  ======================
LANES     list loaded           first candidate, from p+1   last candidate, from
          (X+C+8)               (X+2C+6)                    p+12 (X+12C+7)
========  ====================  ==========================  ======================
3         X+12                  X+14                        X+55
4         X+11                  X+12                        X+43
6         X+10                  X+10                        X+31
========  ====================  ==========================  ======================

The margin is C - 2 cycles. At six lanes the load and the first candidate
meet in one cycle. The slot then inserts the candidate into the loaded list
instead of its own register, which has the same effect as forwarding the
candidate into the last merge. The same path is present at every lane count.
The candidate is compared with the loaded list once per lane, outside the
slots, so the load select only picks the comparison results.

Slot reuse
----------

Position m is read out at X(m+12)+8 and its live flag is cleared. Its slot
is next written by position m + S at X(m+S)+3, at least 12 cycles after
X(m+12), and its coordinates are last read at X(m+12)+3. No slot is written
by two sources in one cycle, except for the load and insertion of the case
above.

Events
------

``evt_ready`` is high while no event is being fetched. An event is taken on
a rising edge with ``evt_valid`` and ``evt_ready`` high, and its first hit is
issued in the next cycle. ``evt_ready`` rises in the cycle after the issue of
an event's last hit, so an event that is already waiting is taken before the
next slot is due (C is at least 2) and follows without an empty slot.
Sustained events of N hits therefore take N·C cycles each.

After the last real hit, the window issues up to 12 empty slots until a new
event arrives. The last list of an event that no other event follows is
therefore written 12·C + 9 cycles after the issue of its last hit. A
protocol-error event (repeated IDs) is searched like any other, with the
same number of lists, and leaves the window in step.

The following table lists the interface of ``lsh_window``.

===============  ===  =========  ===================================================
Port             dir  width      meaning
===============  ===  =========  ===================================================
``evt_valid``    in   1          search request, held until taken
``evt_bank``     in   1          sorted bank to read and result bank to write
``evt_last``     in   8          N - 1 of the event
``evt_shift``    in   4          distance shift, returned with every list
``evt_ready``    out  1          request taken on this edge when high with valid
``srd_en``       out  1          sorted bank read, from a register
``srd_bank``     out  1          bank of the read
``srd_addr``     out  8          sorted position of the read
``srd_data``     in   64         read data, valid in the cycle after ``srd_en``
``lst_valid``    out  1          one finished list, from a register
``lst_bank``     out  1          result bank of the list
``lst_id``       out  8          the hit's ID, the result bank address
``lst_shift``    out  4          the event's shift
``lst_entries``  out  104        entry k in [26k+25:26k] as {distance, ID}
``evt_done``     out  1          one-cycle pulse after the event's last list
===============  ===  =========  ===================================================

The tile must select the sorted bank's output with the bank of the read
issued in the previous cycle, since ``srd_bank`` can change in the cycle
that the data return.

Reset
-----

``rst_n`` is synchronous. It clears the fetch and issue state, the pipeline
flags, the lane valid flags, the slots' live flags, ``evt_ready``, ``srd_en``,
``lst_valid`` and ``evt_done``, which are low from the first edge with
``rst_n`` low. Every event in the window is dropped and writes nothing after
the reset. ``evt_ready`` rises on the first edge with ``rst_n`` high.

Verification
------------

The unit testbench ``tb/unit/lsh_window_tb.sv`` runs at any allowed lane
count (parameter ``LANES``) and seed (plusarg ``seed``). It computes every
expected list from the function of the specification and checks each list,
its bank and shift, the order of the lists and the timing of ``evt_done``.
Its cases are lines in which the successor is the nearest neighbor, points
repeating with a period of 1 to 12 places, a single point (all ties), the
largest distances, events of 1, 2, 12, 13 and 256 hits, repeated IDs, random
traffic with gaps, a reset in mid-event followed by an event at once, and
eight back-to-back 256-hit events, whose spacing must be 256·C cycles.
It catches the two hazards of the design: the nearest-first visiting order
fails at every lane count, and removing the load bypass fails at six lanes.
