========================
Chital-LSH Design Review
========================

.. sectnum::
   :suffix: .

Review of the plan
==================

The architecture plan was reviewed before design work began, by reviewers who
had no part in it and were given only the statement of work and the plan. Each
reviewer looked for one kind of failure across the whole design (ordinary
operation, limits with errors and mode changes, and the budgets), worked
concrete cases through the plan and reported only faults shown by a failing
case. The plan was then fixed, and the Chital-LSH Specification carries all the
fixes.

Tests are named by the run of the top-level testbench ``lsh_builder_tb``
(``workload``, ``random``, ``cases``, ``config``, ``resets``,
``random_start``, ``status``, ``stall``) or by the unit bench (``lsh_window_tb`` at 3, 4
and 6 lanes, ``lsh_tile_tb``, ``lsh_merge_tb``, ``lsh_ring_tb``).

The findings of the review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 1
     - Merge key against tile order. At ``cfg_shift`` = 0, hit 0 of a 5-hit
       line at d = 400, 900, 1600 and 2500 from hits 1 to 4 gets the list
       (255,3), (255,1), (255,4), (255,2) from every tile. A merge that
       assumes sorted inputs gives the IDs 3, 1, 3, 1, 3, 1, 3, 1 instead of
       1, 2, 3, 4 and four empty entries. On random events such merges
       repeated IDs in 2 to 90% of words, depending on the shift, and sorted
       saturated real entries before empty ones.
     - high
     - The merge sorts all 16 entries with a full sorting network on the key
       (empty, code, ID), an entry being empty when its ID is the hit's own.
     - Run ``cases``: every ``cfg_shift`` from 0 to 15, the 5-hit line, and a
       check that no word repeats an ID and that entries ascend by the key.
       ``lsh_merge_tb`` with the 5-hit line.
   * - 2
     - Backpressure loses and duplicates words. ``adj_ready`` reaches the
       merge's address register about three cycles late, with four reads and
       the sort pipeline in flight. A one-entry skid at the output stage lost
       word 4 and delivered word 5 twice for one stall of 4 cycles.
     - high
     - The merge issues reads against credits for an output queue that holds
       every word in flight. Every valid/ready hop between registered ports is
       credit-based or has skid entries for its whole round trip.
     - Run ``random``: ``adj_ready`` low for 1, 2, 3 and 20 cycles from every
       cycle of an event, and random backpressure, each event checked to
       deliver IDs 0 to N-1 once and in order. ``lsh_merge_tb``.
   * - 3
     - Configuration copy overwritten during a search. With a copy per bank,
       the first hit of event e+2 overwrote the shift that the search of event
       e still used, which in steady 256-hit traffic affects the last 120 to 190
       lists.
     - medium
     - An arrival copy taken at the first hit serves arrival and sort, and the
       shift moves into the bank's search copy when the event's sort starts.
     - Run ``config``: events of 256, 5 and 256 hits with a commit of a new
       shift between the first hits of events 1 and 2, each event compared
       with the model under its own configuration.
   * - 4
     - Successor candidate lost in the window. With the natural lane order,
       hit p+1 meets p in the cycle in which the new-hit tree still writes p's
       list. One write overwrites the other, and p loses what is often its
       nearest neighbor.
     - medium
     - The lanes visit predecessors farthest first. The new hit's list is
       complete before its successor's candidate arrives, or that candidate
       is forwarded into the tree. The specification gives the schedule for
       each allowed lane count.
     - ``lsh_window_tb`` at 3, 4 and 6 lanes with p+1 as p's nearest neighbor
       and random events. Run ``cases``.
   * - 5
     - Throughput at 6 lanes. The single-port arrival bank is busy for
       arrival, prefix and sort, 576 cycles per event with a serial prefix. A
       goal of cycles per event times lanes at most 3,200 needs 533 cycles at
       6 lanes.
     - medium
     - A parallel prefix of at most 4 cycles, and the goal restated as cycles
       per event minus 3,072/lanes at most 32, which is 800 cycles at 4 lanes.
     - Run ``workload``, with ``FIGURE cycles_per_event`` and
       ``FIGURE lanes``, at the lane count chosen.
   * - 6
     - One domain's reset makes or loses a commit. With a toggle crossing, a
       ring reset after an odd number of commits flips the toggle and commits
       cleared stations, and a core reset makes the core commit again after
       it ends.
     - high
     - The configuration path (stations, core-side copies and the core side
       of the crossing) is reset only by ``ring_rst_n``, synchronized into each
       clock. The stations' reset values equal the core's defaults.
     - Run ``resets``: one and two commits followed by a ring reset alone and
       by a core reset alone, ``ring_update`` during a core reset, and each
       reset asserted in each core cycle of the crossing. ``lsh_ring_tb``.
   * - 7
     - Status readback without a synchronizer into the ring. The ring's
       capture register loaded core flops with an enable that no synchronizer
       out of ``clk`` produced, and a core reset could tear a count.
     - medium
     - On the synchronized request the core copies the status into a hold
       register and flips an acknowledge, which is synchronized into
       ``ring_clk`` and enables the capture.
     - The sign-off crossings check of ``lsh_builder``. Run ``status``:
       readback while the merge streams, with a core reset in each cycle
       around the capture.
   * - 8
     - Top IR drop with one feed point per bump. At 1.6 to 1.8 W/mm2 with
       50 um bumps, one source point per bump gives about 2.7 to 3% at the
       top against its 2% share. Each 256x64 macro's 5.7 mA enters through
       one M4 strip, and the stock M5 pitch gives 2 to 3% inside a tile.
     - medium
     - Each bump is modelled as its 16 um pad footprint (about 1.5%
       expected), and the macro grid's M5 straps stand about 2 um apart.
     - The sign-off IR check of each level, and ``make ir-sum``, which sums
       the top's drop and the worst partition's against 3% and fails on a
       missing report (tests in ``tests/ir_sum``).

The review recomputed these budgets and found them to close: the 433 by 173 um
die at 2.5:1 with channels of about 6.5 um, the tile at 53% with 3,184 um2 of
macros, the macro columns and the pin counts on M4, M5 and M7, the strip's
demand of about 230 wires against about 700 tracks in 12 um, the 223/420/223
ps split of a path between partitions, the SRAM read path at 240 ps, the far
tile at about 140 um, the insertion loop, the I/O budgets, the read latency of
4 cycles with 2 in reserve, and the SLVT share. It did not examine the clock
tree figures between the levels, the strip's congestion once the top's cells
are placed in it, or the late change's encoder path.

Later cases
===========

Three further cases were found later by reading the plan. Each held against
the plan as written, and the specification was fixed. They are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 9
     - The next event's first hit replaced the only arrival copy of the
       projection while the last two or three hits of sort e were still being
       hashed, so those hits landed in wrong buckets.
     - high
     - A separate sort copy of the projection, loaded when the sort starts.
     - Run ``config``: commits at every cycle of the boundary between
       arrival and sort.
   * - 10
     - The status capture had no request at the ports, and a late load could
       overwrite configuration bits being shifted.
     - medium
     - The capture request is ``ring_update`` with ``ring_shift`` in one
       ``ring_clk`` cycle. The load comes within 6 ``ring_clk`` cycles of it,
       and the host waits 6 cycles without shifting.
     - Run ``status``. ``lsh_ring_tb``.
   * - 11
     - Bits shifted just after a ring reset were lost without notice, because
       the stations were still in synchronous reset.
     - medium
     - The ring ignores its controls on the first 3 ``ring_clk`` edges after
       ``ring_rst_n`` rises, and the host starts on the 4th. The Chital-LSH
       Interface Specification states it.
     - Run ``resets``: a full configuration loaded from the 4th edge, with
       end bits that differ from the defaults.

Closure and late change
=======================

The closure of the frozen design and the late change added the cases in the
following table. They were found by reading the sign-off results, the
surviving mutants and the layout, and by running the late change's ECO.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 12
     - The output stage's event queue bound was never reached with reads in
       flight, so a queue one event deeper (``event_room`` with ``<=``) passed
       every run.
     - low
     - None in the design. The testbench gets a stall at the bound.
     - Run ``stall``: ``adj_ready`` held low until the queue holds four events
       with reads in flight, released in each of 49 cycles around the bound.
   * - 13
     - A third event announced to the merge while two are queued would be
       lost. The protocol excludes it, so no run exercised the term that
       handles it.
     - low
     - None in the design. The bound is checked in every run.
     - ``make bench`` binds a check of ``lsh_merge_issue`` into every run
       (``+queue_check``). No run trips it.
   * - 14
     - The tile had no spare cells for the late change and later metal-only
       fixes, only a strip at half density.
     - medium
     - 32 groups of 13 spare cells, 20 of them in the strip beside the
       result banks (Chital-LSH Specification, section "Spare cells").
     - The ``spares`` group of the floorplan check, with faulty inputs (no
       spares, spares outside the strip, an open input, a flop off the clock,
       a wrong mix, a gate not dont_touch).
   * - 15
     - The SRAM clock pins join the register tree after it is built, so their
       skew to the registers around them was not reported anywhere.
     - medium
     - Flat timing reports insertion delay to registers and SRAM clock pins,
       register skew, the skew of each SRAM to its registers and the latency
       at each partition's clock pin.
     - ``make flat-timing`` and ``make level-timing``; ``tests/flat_timing``
       case ``cut_tree`` fails on a missing section.
   * - 16
     - The first form of the new encoder (a barrel shift ahead of the
       leading-one search) missed setup by 48 to 91 ps after the ECO, because
       the shifted value fed a chain of 14 gates.
     - high
     - Each place of the leading one is decoded apart from the shift and a
       one-hot leading bit selects it. The cone's inputs get a buffer beside
       their registers.
     - Sign-off of ``lsh_tile_eco`` (``slack``) and the run record of the late
       change.
   * - 17
     - A new code whose monotonic order or empty rule breaks the merge.
     - high
     - The code is defined with its exponent boundaries, and the merge is
       unchanged.
     - ``make model-test`` (exhaustive against a second formulation),
       ``make eco-bench`` with case ``distance_code``, sign-off of
       ``lsh_tile_eco`` and ``lsh_builder_eco``.
   * - 18
     - The ECO tile's views could differ from the frozen tile's in outline or
       pins, or remove cells that its sign-off does not except.
     - medium
     - The changed LEF's frame is compared with the frozen one, and the
       removed cells are listed from the ECO's change list.
     - ``make eco-frame-check`` and ``make eco-except-check``, with faulty
       inputs in ``tests/eco``; sign-off ``frozen`` of ``lsh_tile_eco``.


Distance cut and gated clocks
=============================

The plan of the distance cut (Chital-LSH Specification, section "Distance
cut", with the sections it rests on) and section "Gated clocks", which changed
in release 1.1, were reviewed by concrete cases, as the architecture plan was.
The cases were worked through the plan, the fix's patch set, the routed
netlists of the changed and the fixed tile and their reports, and only faults
shown by a failing case are listed. The findings are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 19
     - Own ID drive. The own ID comes from the write address registers
       (``SDFHx1``), whose output nets keep their old loads (a scan input and
       the ``OAI22`` gates of the banks' address multiplexers) and gain the ID
       multiplexers of all four entries. The own ID inverters were matched 39
       to 46 um south of the registers (``spare_g10_nand_0``,
       ``spare_g10_nand_1``, ``spare_g11_nand_1``, ``spare_g13_nand_0``),
       although free ``INVx1`` spares stand within 10 um of the registers. In
       the fixed tile 43 pins on the nets of ``u_result.write_addr[2]`` to
       ``[7]`` and of the own ID inverters exceed the 320 ps slew limit, by up
       to 86 ps, where the changed tile had no violation. The worst write data
       path runs from ``u_result.write_addr[6]`` (238 ps from clock to output)
       through ``spare_g10_nand_1`` and ``spare_g30_aoi22_0`` and keeps 21.6
       ps of setup slack at SS, against 77.3 ps for the select path, which the
       plan calls the long one.
     - high
     - The own ID is taken behind an existing hold or address buffer of its
       register (bits 0 to 5), or behind a ``BUFx2`` spare beside the
       register where it drives its loads unbuffered (bits 6 and 7). Each
       AOI22 gets its own inverter of the address bit beside it. The select
       taps each code bit behind its first hold buffer. The final stage stops
       on any electrical violation and on negative slack into the banks, and
       the Timing section gives both paths.
     - The final stage of ``make metal-tile``: its electrical report is
       empty, and the write data paths keep +26.0 ps of setup at SS and
       +50.4 ps of hold at FF. The ``electrical`` and ``slack`` checks of the
       sign-off of ``lsh_tile_metal``.
   * - 20
     - The cut has no reference. The patch set ``eco/metal`` changes only the
       RTL, and the model, the cases, the testbench's model and the tile's
       unit testbench are still the late change's. Run ``cases`` on the fixed
       sources fails and stops at 12 errors. In event 6, for example, the
       model expects (194,2) (196,1) in word 0 and the design writes eight
       empty entries. Runs ``random`` (shift 3) and ``workload`` (shift 5) pass
       without the cut in their model. In random events of 1 to 63 hits the
       model gives a code of ``8'hB0`` or more to none of 13,331 real entries
       at shift 3, to 25 at shift 2 and to 3,690 of 12,188 at shift 0, so
       these runs cannot tell a missing or wrong cut.
     - high
     - The patch set ``eco/metal`` adds the cut to the model and its second
       formulation, to the testbench's model and to the tile's unit
       testbench, and the cases are generated again (38 words of
       ``distance_code``, 20 of ``extremes``, 20 of ``shifts`` and 19 of
       ``small`` change). The new case ``cut`` holds the boundaries, an
       all-cut hit, events whose merged word the cut changes, and random
       events at shifts 0 and 1. The unit testbench adds events at shifts 0
       to 2 and fails when no entry was cut. The bench fails on real codes
       above ``8'hAF``.
     - ``make metal-model-test``, ``make metal-bench`` (run ``cases`` with
       case ``cut``, run ``random_start``) and ``make metal-unit``. With the
       cut moved to exponent 12 in the RTL, run ``cases``, run
       ``random_start`` and the tile's unit testbench fail.
   * - 21
     - Boundary at shift 3. No two points of the coordinate range lie at
       d = 131,072, because every sum of four squares equal to 2^17 needs two
       differences of 256. The plan's case at 2^(14+S) therefore cannot be
       built at shift 3. There 131,071 gives v = 16,383 (``8'hAF``, kept) and
       131,073 gives v = 16,384 (``8'hB0``, cut).
     - low
     - At shift 3 the case takes 131,071 and 131,073, and section
       "Distance cut" says that they stand for the boundary.
     - The new case of ``make metal-bench``.
   * - 22
     - Spare counts. The plan gives 268 free spares of the kinds it lists,
       which sum to 224. The inventory's 268 includes 22 ``DFFHQNx1`` and 22
       ``TIELOx1`` and counts 22 groups in the strip, where section "Spare
       cells" places 20 (groups 30 and 31 of the grid lie in it, and the fix
       takes 14 cells from them). The plan uses a NAND2 as an inverter only
       where the INV spares are needed elsewhere, but the change list takes
       all 44 NAND2 spares as inverters and only 9 of the 27 INV spares.
       After the fix the strip holds no free AO22 or NAND2, and a later fix
       that needs a multiplexer there finds none.
     - low
     - The plan gives the 224 gates among the 268 free spares in 22 groups,
       the 138 spares that the fix takes, and what stays free. The data bits
       take the joined NAND2 cells first on purpose, to leave the INV
       spares, which drive harder, to the select path. No AO22 or NAND2 stays
       free in the strip, and the spare inventory says so.
     - The spare inventory of the fixed tile (``make spare-inventory``) and
       the run record of the fix.
   * - 23
     - Rings on the tie nets. The final stage's wiring check finds 24 faults,
       all rings of M1 on the tie nets of the spare groups whose cells were
       taken (``spare_g00_low`` to ``spare_g19_low``). The router does not
       count rings as violations, and the stage prints the count and goes on.
       The plan does not say which wiring faults stop it.
     - low
     - The router opens the rings it can before the splice. Rings that a
       tie net closes through its cells' pins are listed in the stage's
       wiring report and accepted, because they join one net to itself. Any
       other wiring fault, a design rule marker, an electrical violation or
       negative slack into the banks stops the final stage.
     - The final stage of ``make metal-tile`` (``reports/metal_wiring.rpt``
       and the stop), and the ``routing``, ``drc`` and ``lvs`` checks of
       ``lsh_tile_metal``.
   * - 24
     - Cut logic outside the scan test. The fix's gates drive only the banks'
       write data pins, which no scan flop observes. A fault such as
       ``metal_cut_root_0`` stuck at 0 (entry 0 never cut) therefore passes
       every scan pattern. In capture (``scan_en`` = 0, every gate on its
       functional enable) a loaded ``u_read.data_valid`` of 1 makes
       ``u_read.rd_data`` take a macro word that the random accesses of the
       shift, with the macros' gates held open, left undefined.
     - low
     - None in the design. Section "Distance cut" states that the gates
       into the banks' write data are covered by the functional runs and not
       by scan. The read data registers' capture of an undefined macro word
       is left to the test program, which must mask them.
     - None. The functional runs of ``make metal-bench`` cover the gates,
       and a tester pattern for them is not written. This stays open.

The following cases held. At shifts 0 to 3 the distances 2^(14+S) - 1,
2^(14+S) and 2^(14+S) + 1 give ``8'hAF`` (kept), ``8'hB0`` and ``8'hB0``
(cut), apart from the unreachable distance of finding 21. The distance 260,100
gives ``8'hAF`` at shift 4 and ``8'h5F`` at shift 9, and both are kept. The
plan's table of written values, and the gates of the change list traced from
the word and write address registers to the write data pins of both banks,
give {``8'hFF``, write address} for every code from ``8'hB0`` to ``8'hFF`` and
the registered entry for ``8'h00`` to ``8'hAF``, with random IDs and
addresses. The polarity holds because a joined NAND2 restores each code bit
from the register's inverted output, the NOR2 with the cut feeds the
``INVx2``, and the AO22 takes the inverted ID and address with the cut and its
complement. A hit whose candidates are all cut gets eight empty entries,
because the merge drops every entry with its own ID. Event 6 of run ``cases``
on the fixed sources shows it for hit 0.

``u_result.word`` and ``u_result.write_addr`` have no reset and load through
``u_result.u_write_gate``. The reset ``write_valid`` keeps their unknown
values after reset out of every bank write, and nothing but the banks' write
data pins reads the cut gates. In shift the banks are written with chain data,
which the scan test does not use. In the build that the review read, hold at
the banks' write data pins rose from 31.0 to 50.0 ps at FF, and the select
path kept 77.3 ps of setup at SS and 56.1 ps of hold at FF. After the fixes
of findings 19 and 23 the write data paths keep +26.0 ps of setup at SS and
+50.4 ps of hold at FF (the fix's run record).

All 63 enables of the tile's gates are timed. The least setup slack is
260.7 ps at SS (``u_sorted.bank[0]``, from ``u_window.srd_bank``) and the
least hold slack 89.4 ps at FF (``u_read.u_data_gate``). The top's
``u_adj_output.u_output_gate``, whose enable takes ``adj_ready`` from the pin,
keeps 132.9 ps. The only gated registers with a synchronous reset, the bucket
table's groups, have the reset in their enable. Each of the three SRAM readers
loads read data only in the cycle after a read of that macro and checks it in
simulation. Hold between gated and free registers is met in both modes, with
26.5 ps at SS and 6.0 ps at FF in the changed tile and 8.6 ps in the flat
timing. The review did not run the fixed tile's sign-off, its scan shift check
or the four-state simulation of the fixed sources.

Four-lane derivative
====================

The plan of the four-lane derivative (Chital-LSH Specification, section
"Four-lane derivative", with the sections it rests on) was reviewed by
concrete cases, as the earlier plans were. The review read the derivative's
patch set and sources, the tile's stage reports and synthesis log, the
sign-off reports of ``lsh_tile_l4`` and ``lsh_builder_l4``, the stand-in
power runs, the flat timing of the top with the derivative, the fixed tile's
power by instance and the logs of ``make l4-bench`` and ``make l4-unit``. It
ran a copy of the top-level testbench, kept outside the repository, with
probes on tile 0, the event sequencer and the merge and with four runs of
its own: eight back-to-back 256-hit events timed against the schedule
table, ``adj_ready`` held low for 1 to 2,000 cycles from the merge read of an
event in that traffic, events of 1, 255 and 256 hits in six orders, and 215
commits swept over the searches of three events and the arrivals of two of
them. In the last run every event was checked against the configuration
loaded before its tile's arrival started. The locked runs were repeated in
that copy with a count of the cycles in which rule 2 held a sort and rule 3
a search. The window's unit testbench was run at 3, 4 and 6 lanes with a
monitor on every slot's list load and insertion, and with three changed
windows at 4 lanes. One power run of the merge on the four-lane workload was
made outside the repository. The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 25
     - Power and IR outside the derivative's sign-off. The locked limits name
       the power workload ``test=workload,seed=1``, and every run of the
       derivative is named with ``lanes=4``. The ``power`` and ``ir`` checks
       of ``lsh_tile_l4`` and ``lsh_builder_l4`` therefore end in an error
       ("power.workload is plusargs, or one of the bench's runs"), and the
       top's goal of 179 mW measures no ``power_mw``. The IR sum over those
       two reports fails ("sum VDD not measured"). The plan said only that
       both configurations hold the limits of their frozen levels.
     - medium
     - Closed in release 1.3.1. The locked limits of ``lsh_tile_l4`` and
       ``lsh_builder_l4`` now give the power workload
       ``test=workload,seed=1,lanes=4``, and the configurations that measured
       power and IR outside the sign-off in release 1.3 were removed with
       their make rules. ``make l4-ir-sum`` and ``make l4-power-breakdown``
       read the sign-off reports of the three four-lane configurations.
     - The ``power`` and ``ir`` checks of ``lsh_tile_l4`` and
       ``lsh_builder_l4`` and the top's goal of 179 mW in the clean
       ``make signoff`` of release 1.3.1 (commit 9b4a9d7), with ``make l4-ir-sum`` on their
       reports.
   * - 26
     - Merge power at the frozen rate. The top's stand-in run counted the
       merge with the 2.934 mW of the merge's own sign-off run, whose window
       is the frozen workload's (4,905 to 12,999 ns), and gave 153.01 mW.
       In the derivative's window (4,905 to 11,160 ns) the merge passes the
       same 2,048 words, and a power run of the merge on the four-lane
       workload gives 3.687 mW, so the top was 0.75 mW low.
       ``lsh_builder_l4`` takes its partitions from the same entries, so its
       power check would count the merge the same way once it runs.
     - low
     - Closed in release 1.3.1. The new configuration ``lsh_merge_l4``
       signs the merge off again on the four-lane workload, under the
       merge's locked limits with that workload, and ``lsh_builder_l4`` takes
       the merge's power and levels from its report (``merge_report``), as it
       takes the tile's from ``lsh_tile_l4``. The released tops name the
       merge's own run in the same way.
     - The whole sign-off runs ``lsh_merge_l4`` (3.687 mW) and
       ``lsh_builder_l4`` (its ``power`` and ``levels`` checks) of the clean
       ``make signoff`` of release 1.3.1 (commit 9b4a9d7).
   * - 27
     - IR estimate from the tile's total power. The plan expected the
       tile's drop near 0.45%, the fixed tile's 0.41% scaled with the tile's
       power (+11%). The stand-in run measures 0.542% (VSS) and 0.520% (VDD),
       a rise of a third, with the worst point at a clock leaf buffer among
       the cells (``clkbuf_leaf_64_clk``). The cells' own power rises from
       15.07 to 18.40 mW (+22%), while the macros' fixed 18.5 mW, half of the
       tile's power, does not change.
     - low
     - Section "Four-lane derivative" gives the measured drops and says that
       the drop cannot be scaled from the tile's total.
     - The ``ir`` check of ``lsh_tile_l4`` (at most 1%) and
       ``make l4-ir-sum``.
   * - 28
     - Chain bound of the scan checks. 6,130 scan flops on the four frozen
       scan ports need chains of at least 1,533 flops, and the layout gives
       1,532 and 1,533 in the tile and in chains 0 to 15 of the top, against
       "at most about 1,500" in section "Test". The floorplan and scan shift
       checks take a bound of 1,540 from ``CHAIN_MAX``, set in
       ``flow/l4.mk``, whose comments say that the specification allows it,
       but the plan gave no chain figure. The longer chains are forced by the
       frozen ports and cost 33 shift cycles a load (0.33 us at 100 MHz), so
       going past 1,500 is sound. The figure 1,540 is not derived, and it
       passes 7 flops more than balanced stitching can give.
     - low
     - Section "Four-lane derivative" now says that a chain of the derivative
       holds at most 1,533 flops (6,130 / 4, rounded up). ``L4_CHAIN_MAX``
       is now 1,533, and the comments in ``checks/floorplan_targets.tcl`` and
       ``checks/scan_shift.py`` give the chains' lengths.
     - ``make l4-floorplan-check`` (chains of 1,532 and 1,533 flops) and
       ``make l4-scan-shift`` (all 23 chains of the top pass).
       ``tests/scan_shift`` case ``short_bound`` shows that the bound is read.
   * - 29
     - Sort after a 1-hit event. The plan said that after a 256-hit event e
       and a 1-hit event e+1 rule 2 holds the sort of e+2 until cycle 310 of
       the search of e+1. In the review's run the sort of e+2 starts at cycle
       46, as soon as the search of e has written its last list, and its last
       arrival bank read is at 302. Only rule 3 holds to 310, and the search
       of e+2 starts at 312, as the plan says. A test written from the
       sentence would expect the sort 264 cycles late.
     - low
     - Section "Four-lane derivative" gives the sort's cycles (46 to 306) and
       leaves the hold to rule 3.
     - ``make l4-schedule``: the testbench ``tb/unit/lsh_schedule_tb.sv``
       runs the top in the four-lane copy with events of 256, 256, 256, 256,
       1 and 256 hits and checks tile 0's cycles against the schedule table
       and, after the 1-hit event, the sort's start at 46, its last arrival
       read at 302, its end at 306, the merge read to 306, the bank free at
       310 and the search at 312. ``make schedule-tests`` shows it failing
       on a sort started one cycle late (``tests/schedule``).
   * - 30
     - Column of the arrival bank. Section "Floorplan", subsection "Tile",
       puts the arrival bank in the column of the sorted banks. The
       floorplan script, the frozen layout and the derivative place it in the
       east column under the result banks (``u_arrival.u_bank.u_macro`` at
       x = 81.324 um, y = 18.336 um, the result banks at x = 73.548 um), and
       the two sorted banks alone in the west column (x = 1.08 um, mirrored).
       The derivative keeps the frozen places, so the plan describes a
       floorplan that neither tile has.
     - low
     - Subsection "Tile" now says that the east column holds the result
       banks at its north end and the arrival bank under them, and the west
       column the two sorted banks.
     - The floorplan check's item "macro columns" places the result and
       arrival banks in the column by the pin group and the sorted banks in
       the other, each against its core edge, on every tile database. The
       test case ``arrival_west`` of ``tests/checks`` shows it failing on the
       arrival bank moved to the west column. The top's item "partition
       orientation" (``u_tile2`` and ``u_tile3`` mirrored, the others not)
       fails on case ``top_flipped``.
   * - 31
     - Run record figure. The run record of the derivative says that the
       top's 153.01 mW is "13.6 mW below the 155.0 mW estimate". It is
       2.0 mW below the estimate, and 13.6 mW is its rise over the fixed
       top's 139.41 mW. With the merge at its four-lane power the top draws
       153.76 mW, 1.2 mW below the estimate.
     - low
     - The record now gives the top's figure of 153.76 mW, 1.2 mW below the
       estimate and 14.4 mW above the fixed top.
     - None. A figure of a run record needs no test.

The following cases held. In eight back-to-back 256-hit events tile 0
follows the plan's schedule table to the cycle. Counted from the window's
take of event e, the search of e-1 is done at 45, the sort of e+1 starts at
46, reads the arrival bank last at 302 and frees it at 304, and the arrival
of e+2 runs from 305 to 563. The prefix of e+2 ends at 569 and its sort
starts at 814, 245 cycles later. The lists of e run from 47 to 812, the
merge reads e-1 from 51 to 306, the tiles see its result bank free at 310,
the first adjacency word of e-1 leaves the top at 70, and e+1 is taken at
768. With ``adj_ready`` low for up to 470 cycles from the first read of e
(the merge's and the top's queues absorb 18 of them) the search of e+2 keeps
its cycle. A stall of 460 cycles from cycle 100 of the read holds it by 5
cycles, so about 455 cycles cost nothing in steady flow, and stalls of 1,000
and 2,000 cycles hold it by 526 and 1,526. The next search follows 767
cycles later (769 after the hold of 5 cycles). In the locked runs rule 2
held the sorts of run ``workload`` for 1,247 cycles, 244 for each event in
steady state, and rule 3 held searches for 3,985 cycles of run ``random``. In run ``workload`` rule 3 also holds each request
for 4 cycles, between the end of the sort at 306 and the free bank at 310,
which costs nothing.

A 1-hit event's list leaves the window 45 cycles after its issue. Events of
255 and 256 hits alternate at 765 and 768 cycles, 1-hit events are taken as
close as 2 cycles apart and issued 3 cycles apart, and every result bank is
free in the tiles 4 cycles after the merge's last read, for events of 1,
255 and 256 hits alike. The 215 commits loaded between cycles 632 and 2,250
of a four-event burst, during the searches of the first three events and
across the arrivals of the third and fourth. Each of the 860 events used exactly the
configuration loaded before its tile's arrival started, from its first hit
to its last word. At 4 lanes no slot of the window took a list load and an
insertion in one cycle in three seeds of the unit testbench. Every slot's
first insertion came one cycle after its list load (two cycles at 3 lanes,
and in the same cycle 11,021 to 11,565 times a seed at 6 lanes), and each
lane's row select was one-hot. Without the load bypass the 4-lane window
passes, with the list load one cycle late the bypass absorbs it, and two
cycles late the testbench reports 2,931 errors. The bypass is therefore unused at 4 lanes, and
the margin of one cycle is real.

The synthesis gives 27,078 cells, 6,130 registers, 7,315.2 um2 and -36.5 ps
(total -4,574 ps), with the worst path from ``u_window.c4_id[5]`` through an
inverter that drives 118 pins, as the plan says. The final tile has 31,461
cells and 5,104.8 um2 of standard cells with the spares, 49.2% of the free
area against the estimated 49.6%, and a utilization of 61.5% against the
floorplan check's 63% for a placed level (59.3% at placement). The 480 spares
stand in 32 groups of 15, 330 of them in the strip region, all free, and
the plan's mix table sums to 330 and its use column to 138. The tile draws
36.90 mW in the window against the estimated 37.2 mW. By part, for four
tiles, the SRAM clock pins draw 21.42 mW (estimate 21.20), the window's
flops and gates 15.76 mW (16.71), the combinational cells 20.48 mW (20.76),
the other flops and gates 4.25 mW (4.71), the clock tree 8.98 mW (8.41) and
leakage 2.71 mW (2.68). In the window of 7,006 cycles the arrival bank takes
4,096 accesses (58.5%) and each other bank 2,048 (29.2%), as the plan says.
The goal holds on the fixed SRAM estimate with 25.2 mW to spare. Scaled
with the accesses by the window's factor of 1.294, the macros' 74 mW would
add 21.8 mW and leave 3.5 mW, so the goal holds on either SRAM model, but
the margin rests on that model.

All 65 gate enables of the tile are timed. The least setup slack is 139.7 ps
at SS (``u_table.group[2]``, from the reset register) and the least hold
slack 86.9 ps at FF (``u_window.u_accumulate_gate``). The SRAM gates keep at
least 317.9 ps of setup at SS and 98.9 ps of hold at FF, and hold at the
SRAM address pins is 18.5 ps at FF (17.8 ps in the fixed tile). The tile
meets hold with 5.6 ps at FF in its stage report and 7.6 ps in its sign-off,
and setup with 10.0 ps at SS. Flat timing passes at +15.4 ps setup at SS and
+8.6 ps hold at FF, and the derivative's registers are clocked at a mean of
348.1 ps at SS against 352.3 ps for the frozen tile. The top's layout equals
the frozen top's byte for byte.

The review did not run ``make l4-bench``, ``make l4-unit``, the sign-off of
the derivative's configurations or its stand-in runs, and read their logs
and reports instead. The tile's sign-off report was read before a later run
replaced it with the same figures. It did not run the derivative's layout
flow, its spare inventory, the floorplan check at the floorplan stage,
equivalence, gate-level, four-state or scan shift simulation. The review's
testbench copy, its changed windows and its merge power run are not in the
repository, and no locked run repeats its long stalls in 256-hit traffic,
its orders of event sizes or its check of each event against the
configuration loaded before its arrival.

1.2 GHz grade
=============

The plan of the 1.2 GHz grade (architecture, section 13, with its locked
limits) was reviewed before design work on it began, by a reviewer who had
no part in it and hunted failures against the budgets and at mode changes.
Its findings 9 to 13 are listed first in the following table, with the run
that covers each in the grade. The grade's own plan (Chital-LSH
Specification, section "1.2 GHz grade") was then reviewed by reading, before
it was kept, by a reviewer who had no part in it. That review read the
section, the statement of work, the architecture plan, the three locked
limits and the grade's configurations, patch set, constraints, flow rules and
scripts, every report of the grade's development build and the sign-off
reports of ``lsh_tile_1200`` and ``lsh_merge_1200``. It ran timing sessions
of its own (flat with the grade's constraints, and each class of the
derivative's tile and the frozen merge at the new period), the LEF frame
check of both partitions, and the power breakdown's functions on the two
sign-off folders. Its findings are 32 to 39.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 9
     - Partition port paths cannot close at the old split. At 892.857 ps the
       tile's and the merge's worst paths are port paths held to 670 ps
       outside (+10.0 and +10.3 ps), a port buffer and one or two hold
       buffers. The 25% rule at 833.33 ps leaves them near -4.5 ps and the
       670 ps of release 1.3.1 near -49.5 ps.
     - high
     - Port budgets in picoseconds: 223 ps inside and 610 ps outside, in
       the grade's SDC and sign-off port budgets, one set for all four tile
       contexts and the merge. The top's wires take the difference.
     - Sign-off runs ``lsh_tile_1200`` (+9.6 ps setup at SS, the input
       ports) and ``lsh_merge_1200`` (+11.4 ps), and ``make
       g1200-flat-timing`` (+22.1 ps, crossings +79.1 ps).
   * - 10
     - The top's and flat's worst paths in the wrong place. The top's worst
       path is ``adj_ready`` into the output stage behind the fixed 400 ps
       input delay, about +5 ps at the new period, which no register station
       helps. Flat's worst paths lie inside the tiles, about -44 ps.
       Stations taken from the read latency's reserve would make the
       merge's 15-cycle credit loop longer than its 16 credits.
     - high
     - The risks name these paths. Stations only for a crossing that fails
       flat, with the credits grown to the loop. None was needed.
     - Sign-off run ``lsh_builder_1200`` (+4.7 ps, the ``adj_ready`` path),
       ``make g1200-flat-timing`` (worst paths in the tiles' prefix sum),
       and the workload run's 768 cycles per event.
   * - 11
     - The power goal was too kind. The grade's tile limits kept 4.0 and
       2.5 mW per SRAM whatever the clock.
     - high
     - The grade's limits scale them to 4.29 and 2.68 mW (+5.4 mW at the
       top). The README keeps saying that the SRAM figures are estimates.
     - Sign-off run ``lsh_builder_1200``: 164.59 mW against 179 mW.
   * - 12
     - No area reserve in the frozen frames. The four-lane tile stands at
       61.5% against 63%, the merge at 55.7% against 60%.
     - medium
     - Vt swaps before sizing, utilization recorded at each step.
     - ``make g1200-floorplan-check`` (placed: tile 59.4%, merge 52.0%) and
       ``make g1200-stage-figures`` (final: tile 61.7%, merge 58.3%, each
       stage held to the same limits).
   * - 13
     - Added tile registers break the scan bound. The tile's 6,130 flops
       already make chains of 1,533; one 18-bit stage per lane gives 1,551.
     - medium
     - New registers in the top or the merge, tile paths closed by retiming
       or logic that keeps the flop count. The grade added none.
     - ``make g1200-floorplan-check`` (chains of 1,532 and 1,533 flops) and
       ``make g1200-scan-shift``.
   * - 32
     - Flat timing cannot judge the top's I/O budgets. The ``adj_ready``
       path has +2.6 ps in the top's own timing, where its input delay
       counts from the top registers' mean arrival of 389.3 ps. Flat timing
       counts it from the mean of all registers (331.9 ps), the tiles'
       included, and reads +35.0 ps. The plan called flat timing the check
       of this path, and the top's sign-off had not yet run.
     - medium
     - The specification names the top's sign-off as the check of the
       top's port paths and says how flat timing counts them. Counting the
       top's budgets from its own registers in flat timing is listed as
       open in the README.
     - Sign-off run ``lsh_builder_1200``: ``slack`` passes at +4.7 ps.
   * - 33
     - The power breakdown takes the SRAM estimates from the frozen tile's
       limits (4.0 and 2.5 mW). On the grade's tile run it stops: "lsh_tile:
       instances sum to 38.131 mW, sign-off gives 39.471 mW".
     - medium
     - ``checks/power_breakdown.py`` takes the tile's limits file
       (``--limits``), and ``make g1200-power-breakdown`` names the grade's.
     - ``make g1200-power-breakdown``; ``tests/power_breakdown`` cases
       ``other_limits`` (passes with the limits file) and
       ``frozen_limits`` (fails without it).
   * - 34
     - Utilization and the SLVT share are checked only at placement. The
       merge gains 6.3 points after the check, 4.9 at the clock tree, so a
       final merge at 60.1% would pass. The plan said that Vt swaps come
       first, while the flow's repairs size, buffer and swap path by path
       at every stage and the swap-only stage comes last.
     - medium
     - ``make g1200-stage-figures`` holds every stage to the placed level's
       limits and to 25% SLVT. The specification says in which order the
       flow repairs.
     - ``make g1200-stage-figures``; ``tests/stage_figures`` cases
       ``crowded`` and ``slvt`` fail on limits below the frozen tile's.
   * - 35
     - The placed-timing text misreported the derivative at 833 ps. Besides
       the prefix sum, its tile fails from the prefix into the bucket
       counters (-24.0 ps), in the window entries' insertion loop
       (-18.4 ps) and in the window's sorted group (-6.5 ps). The port
       paths were timed (tile inputs +10.7 ps, outputs +27.1 ps), and the
       synthesis estimate's 1 ps margin is on the insertion loop.
     - medium
     - The table gives every class, the port figures and the estimate's
       path.
     - The class timing sessions of the review and of the record; the
       grade's sign-off runs.
   * - 36
     - Figures: the derivative's flat crossing was +151.0 ps, not +152;
       the inside share grows by 60.5 ps, not 59.5; the grade's crossing
       keeps +79.1 ps, 12.4 ps less than the share alone would give,
       because the merge's registers are clocked 57 ps after the tiles'
       (39 ps before); the area grew by 2.9 um2; the last column holds the
       final layouts; no setup miss was left after routing.
     - low
     - Corrected in the specification.
     - None. A figure of the plan needs no test.
   * - 37
     - The partitions' timing views carry no timing on ``scan_in``, since
       they are written in ``func`` mode, where it is false. The top's own
       ``shift`` timing therefore never sees the 20 partition scan inputs.
     - low
     - The specification names flat timing in ``shift`` mode at SS and FF
       as their check.
     - ``make g1200-flat-timing`` ``shift_FF`` (+7.0 ps hold, across
       +26.7 ps).
   * - 38
     - CI never times the grade: the early sign-off runs only over the
       frozen levels, and the grade's CI runs are lock, design and bench.
     - low
     - ``make g1200-early`` runs the early sign-off of ``lsh_tile_1200`` and
       ``lsh_merge_1200`` on their placements, in CI.
     - CI (``make ci``, ``ci-layout``).
   * - 39
     - The patch's description left out the top's reset bound, now
       ``$core_period`` (833.33 ps) in place of the literal 892.857.
     - low
     - The specification names it.
     - Sign-off run ``lsh_builder_1200`` (``sdc``, ``slack``; the worst
       reset path keeps +210.0 ps).

The following held. The 610 ps budgets stand in the three SDC files and
both partitions' sign-off port budgets, with 4 ns in ``shift`` mode and
4 ns on the top's scan ports in ``func`` mode. The ring clock at 20 ns, the
shift clock at 10 ns and the clock-crossing bounds at 833.33 ps keep at
least +153.6 ps. The grade's RTL and testbench copies equal the
derivative's, the runs give 768 cycles per event, and the power window
covers the same 7,005.6 cycles at both periods. The power estimate's sums
are right: the tile draws 39.47 mW against 39.5 estimated and the merge
4.07 mW against 3.95, its new clock tree taking 0.84 mW against 0.70
scaled. The tile's chains hold 1,532 and 1,533 flops and the merge's
1,277. Both partitions' pin frames equal the frozen ones, and the top's
layout equals the frozen top's byte for byte. Hold at FF is positive and
thin everywhere (tile +10.7 ps, merge +7.1 ps, top +10.4 ps, flat
+7.0 ps).

The review did not see the top's sign-off run, its IR drop or the summed
drop, which came after it, and ran none of the grade's scan shift, read
latency, four-state or schedule benches. It did not time the grade's
placement beyond the classes in its reports, or hold at TT, and did not
read the hand-off rules.
