==========================================================
Worst paths and clock figures of the frozen and ECO builds
==========================================================

1. Run
======

Each level was timed alone from its final database and SPEF with its own
constraints in func mode, and the whole builder was timed flat as the flat
timing check builds it. Setup was read at SS and hold at FF, one session per
corner, on 4 threads. The frozen figures come from the layout of commit
823cb8e in ``build/lsh_tile``, ``build/lsh_merge`` and ``build/lsh_builder``,
which is the build with spare cells that is now signed off. The ECO figures
come from the ECO of commit 823cb8e in ``build/eco``, whose merge is the
frozen one. The layout scripts have not changed since that commit.

.. code-block:: text

   make worst-paths
   make clock-figures
   make worst-paths   TILE_DIR=build/eco/lsh_tile MERGE_DIR=build/eco/lsh_merge \
                      TOP_DIR=build/eco/lsh_builder WORST_DIR=build/eco/worst_paths
   make clock-figures TILE_DIR=build/eco/lsh_tile MERGE_DIR=build/eco/lsh_merge \
                      TOP_DIR=build/eco/lsh_builder FLAT_DIR=build/eco/flat_timing

The frozen runs gave the following summary lines:

.. code-block:: text

   worst-paths lsh_tile func  SS PASS: setup +10.3 port budget (input bc_data[4])
   worst-paths lsh_tile func  FF PASS: hold +2.5 port budget (input bc_data[1])
   worst-paths lsh_merge func  SS PASS: setup +28.0 port budget (output adj_data[6])
   worst-paths lsh_merge func  FF PASS: hold +9.9 internal (lsh_merge)
   worst-paths lsh_builder func  SS PASS: setup +106.9 internal (lsh_builder)
   worst-paths lsh_builder func  FF PASS: hold +14.5 internal (lsh_builder)
   worst-paths flat func  SS PASS: setup +30.1 internal (u_merge)
   worst-paths flat func  FF PASS: hold +9.9 internal (u_merge)
   flat-timing func  SS PASS: setup WNS 30.1 TNS 0.0, hold WNS 23.0 TNS 0.0,
       clk registers 270.4 to 302.6, setup across 155.6 (top to u_tile3), ...
   flat-timing func  FF PASS: hold WNS 9.9 TNS 0.0, clk registers 160.8 to 192.8,
       hold across 33.9 (top to u_tile3)

The reports are in ``build/worst_paths`` (``LEVEL.rpt``, with the full paths
in ``LEVEL_CORNER.paths``) and ``build/flat_timing`` (``clock_figures.txt``),
and those of the ECO in the same files below ``build/eco``. A run fails where
its constraints time no path or a section of the clock figures is missing or
empty, and the flat run fails without the partitions' lists.

The sign-off of the frozen build gives SIGNOFF PASS for ``lsh_tile`` (setup
+10.7 ps, hold +2.6 ps) and ``lsh_merge``, and that of the ECO tile
(``lsh_tile_eco``) gives SIGNOFF PASS with setup +8.3 ps and hold +4.9 ps.
The report of ``lsh_builder`` passes every timing, layout, power and IR
check. Its aspect-ratio goal errors, because it names figures that the
sign-off command does not measure, and is listed as pending. Its comparison
with the recorded figures fails on the setup slack, whose recorded +76.9 ps
comes from the build before the spare cells.

2. Path kinds
=============

A path is a port budget path where it starts or ends at a port of the level
and is timed against the input or output delay of the level's constraints.
In flat timing a path between the top and a partition, or between two
partitions, is a crossing. Every other path is internal. The last column of
the tables names what sets the slack. Outside is the port budget, data the
delay from the launching register or port to the endpoint, and the clock
figures are the latencies of the launch and capture edges. A port budget
counts from the late clock of one reference register, which the report
names. Register names are given without their cell suffix, and a scan hop is
a path from a flop's output straight to the next flop's scan input, which
func mode still times.

3. Worst paths of the frozen build
==================================

3.1 Tile
--------

Every one of the tile's ten worst paths is an input into a port register,
from the hit broadcast (``bc_data``, ``bc_last``) or the configuration copy
(``cfg_proj``). The setup paths are held to the 670 ps outside budget. Each
carries the port buffer and one hold buffer (65.3 ps and 62.4 ps on
``bc_data[4]``), which repair added for the 0 ps minimum budget on the same
ports. The budget counts from the reference register's late clock at
204.3 ps, and the capture registers take the early clock at 171.6 to
173.0 ps. The hold paths lose 17 to 19 ps because their capture registers
are clocked that much later than the reference's early edge at 107.4 ps.

======  ==========  ===========  ======================================  ==================================
Check   Slack (ps)  Kind         Path                                    Limited by
======  ==========  ===========  ======================================  ==================================
setup   +10.3       port budget  bc_data[4] to u_input.hit_data[4]       670 ps outside, 1 hold buffer,
                                                                         capture 31.3 ps early
setup   +17.5       port budget  cfg_proj[11] to cfg_proj_port[11]       670 ps outside, 1 hold buffer,
                                                                         capture 32.7 ps early
setup   +18.1       port budget  bc_last to u_input.hit_last             670 ps outside, 1 hold buffer,
                                                                         capture 31.4 ps early
setup   +21.8       port budget  bc_data[7] to u_input.hit_data[7]       670 ps outside, 1 hold buffer,
                                                                         capture 31.8 ps early
setup   +22.8       port budget  cfg_proj[19] to cfg_proj_port[19]       670 ps outside, 1 hold buffer,
                                                                         capture 32.7 ps early
hold    +2.5        port budget  bc_data[1] to u_input.hit_data[1]       0 ps outside, capture 17.5 ps late
hold    +2.7        port budget  bc_data[3] to u_input.hit_data[3]       0 ps outside, capture 17.9 ps late
hold    +2.7        port budget  cfg_proj[2] to cfg_proj_port[2]         0 ps outside, capture 19.4 ps late
hold    +2.8        port budget  bc_data[11] to u_input.hit_data[11]     0 ps outside, capture 17.6 ps late
hold    +3.3        port budget  cfg_proj[3] to cfg_proj_port[3]         0 ps outside, capture 18.2 ps late
======  ==========  ===========  ======================================  ==================================

The worst setup and hold paths, as the report gives them:

.. code-block:: text

    1     +10.3 ps  port budget  input bc_data[4]
      from bc_data[4]
      to   u_input.hit_data[4]$_DFF_P_/D
      period 892.9  launch 204.3  outside 670.0  data 132.9 (2 cells, 1 hold buffer)
      capture 173.0  uncertainty -27.0  pessimism 0.0  setup -21.4

    1      +2.5 ps  port budget  input bc_data[1]
      from bc_data[1]
      to   u_input.hit_data[1]$_DFF_P_/D
      same edge  launch 107.4  outside 0.0  data 31.7 (1 cell)  capture 124.9
      uncertainty 8.0  pessimism 0.0  hold 3.7

3.2 Merge
---------

The merge's paths are those of the build before the spare cells to the last
digit. Its setup is shared by its output budget, its read data inputs and
the sort network. An output path launches on the late clock of its register
(174.1 ps) and is required against the early clock of the reference register
(144.8 ps), which costs 20.4 ps after pessimism removal. The five worst hold
paths are scan hops.

======  ==========  ===========  ==========================================  ================================
Check   Slack (ps)  Kind         Path                                        Limited by
======  ==========  ===========  ==========================================  ================================
setup   +28.0       port budget  adj_data[6] (register to port)              670 ps outside, clock spread
setup   +29.4       port budget  adj_data[0] (register to port)              670 ps outside, clock spread
setup   +30.1       port budget  rd_data[211] to read_data_q[211]            670 ps outside, 2 hold buffers
setup   +30.1       internal     u_sort keys_q[188] to keys_q[133]           21 cells, 808 ps of data
setup   +30.6       port budget  rd_data[208] to read_data_q[208]            670 ps outside, 2 hold buffers
hold    +9.9        internal     adj_valid to u_fifo.entries[10][105] (SI)   scan hop, no cell
hold    +10.2       internal     adj_data[37] to u_compact.word[83] (SI)     scan hop, no cell
hold    +10.2       internal     adj_data[11] to u_compact.rank_of[12] (SI)  scan hop, no cell
hold    +10.3       internal     u_sort keys_q[208] to keys_q[55] (SI)       scan hop, no cell
hold    +10.3       internal     adj_data[124] to u_compact.word[123] (SI)   scan hop, no cell
======  ==========  ===========  ==========================================  ================================

3.3 Top alone
-------------

At the top the partitions are timed through their Liberty views, and no
path to or from their pins is among the five worst. The top was placed and
routed again on the tile's new views. Its worst setup paths now lie in the
hit input stage, from ``u_hit_input.position[6]`` through 13 cells to the
``seen`` flags, and the ``adj_ready`` input that set the top's setup before
the spare cells is no longer among the five worst. Hold is set by scan hops
in the ring stations and the adjacency output.

======  ==========  ========  ==============================================  ===========================
Check   Slack (ps)  Kind      Path                                            Limited by
======  ==========  ========  ==============================================  ===========================
setup   +106.9      internal  u_hit_input.position[6] to seen[176]            13 cells, 733 ps of data
setup   +106.9      internal  u_hit_input.position[6] to seen[35]             13 cells, 732 ps of data
setup   +106.9      internal  u_hit_input.position[6] to seen[0]              13 cells, 733 ps of data
setup   +107.1      internal  u_hit_input.position[6] to seen[3]              13 cells, 733 ps of data
setup   +107.1      internal  u_hit_input.position[6] to seen[47]             13 cells, 732 ps of data
hold    +14.5       internal  u_ring_station1.chain[20] to chain[8] (SI)      scan hop on ``ring_clk``
hold    +14.5       internal  u_adj_output.out_data[8] to out_data[15] (SI)   scan hop, no cell
hold    +14.8       internal  u_adj_output.out_data[87] to out_data[47] (SI)  scan hop, no cell
hold    +15.3       internal  u_ring_station2.update[45] to chain[45] (SI)    scan hop on ``ring_clk``
hold    +15.5       internal  u_adj_output.out_data[65] to out_data[48] (SI)  scan hop, no cell
======  ==========  ========  ==============================================  ===========================

3.4 Flat
--------

Flat, the five worst setup paths lie inside the merge's sort network, with
the same slack as before the spare cells. The five worst hold paths are scan
hops, four inside the merge and one inside ``u_tile0``. No port budget of a
partition remains. The worst crossings are +155.6 ps for setup
(``u_hit_broadcast.bc_data[18]`` to ``u_tile3/u_input.hit_data[18]``) and
+33.9 ps for hold at FF (``u_config_copy3.cfg_proj[21]`` to
``u_tile3/cfg_proj_port[21]``).

======  ==========  ========  ===============================================  ============================
Check   Slack (ps)  Kind      Path                                             Limited by
======  ==========  ========  ===============================================  ============================
setup   +30.1       internal  u_merge sort keys_q[188] to keys_q[133]          21 cells, 808 ps of data
setup   +31.1       internal  u_merge sort keys_q[188] to keys_q[120]          21 cells, 797 ps of data
setup   +33.3       internal  u_merge sort keys_q[188] to keys_q[187]          21 cells, 795 ps of data
setup   +33.4       internal  u_merge sort keys_q[188] to keys_q[193]          21 cells, 795 ps of data
setup   +34.1       internal  u_merge sort keys_q[142] to keys_q[121]          21 cells, 793 ps of data
hold    +9.9        internal  u_merge adj_valid to u_fifo.entries[10][105]     scan hop, no cell
hold    +10.2       internal  u_merge adj_data[37] to u_compact.word[83]       scan hop, no cell
hold    +10.2       internal  u_merge adj_data[11] to u_compact.rank_of[12]    scan hop, no cell
hold    +10.3       internal  u_merge sort keys_q[208] to keys_q[55]           scan hop, no cell
hold    +10.3       internal  u_tile0 u_window.lane[1] distance[4] to          scan hop, no cell
                              u_window.hit_data[24]
======  ==========  ========  ===============================================  ============================

3.5 Partition port paths in place
---------------------------------

The flat run times each partition's worst port paths again in every placed
copy, from the neighbour's register to the same endpoint. The tile's hit
data comes from ``u_hit_broadcast`` and its configuration from the top's
configuration copies. The following table gives the tile's ten paths alone
and in each copy.

============  ======  ==========  ==========  ==========  ==========  ==========
Port          Check   Alone (ps)  u_tile0     u_tile1     u_tile2     u_tile3
============  ======  ==========  ==========  ==========  ==========  ==========
bc_data[4]    setup   +10.3       +315.9      +456.1      +355.3      +172.1
cfg_proj[11]  setup   +17.5       +515.6      +525.1      +510.4      +531.4
bc_last       setup   +18.1       +257.0      +490.9      +276.6      +160.5
bc_data[7]    setup   +21.8       +328.4      +517.9      +294.6      +181.4
cfg_proj[19]  setup   +22.8       +517.7      +539.8      +556.1      +535.0
bc_data[1]    hold    +2.5        +150.4      +76.8       +121.9      +214.7
bc_data[3]    hold    +2.7        +157.2      +85.5       +129.4      +218.4
cfg_proj[2]   hold    +2.7        +60.1       +65.9       +69.6       +46.5
bc_data[11]   hold    +2.8        +130.6      +70.9       +159.9      +216.6
cfg_proj[3]   hold    +3.3        +49.3       +55.1       +52.3       +37.3
============  ======  ==========  ==========  ==========  ==========  ==========

Every copy keeps at least +160 ps of setup and +37 ps of hold on these
paths, so the 670 ps and 0 ps budgets hold well beyond what the top's
registers and the wires between the levels use. The merge's port paths in
place are +637.2 ps (``adj_data[6]``), +644.4 ps (``adj_data[0]``),
+241.6 ps (``rd_data[211]``) and +313.0 ps (``rd_data[208]``).

4. The tile before the spare cells
==================================

The first figures of this record were taken on the frozen build of commit
2b99e36, before the spare cells, whose sign-off gave the tile +5.7 ps of
setup and +3.1 ps of hold. The setup path was the read-request input ``rd_addr[0]``
into ``u_read.read_addr[0]``, held to the 670 ps outside budget. Of its
150 ps of data, 116 ps were four hold buffers that repair had added for the
0 ps minimum budget on the read-request inputs. The hold path, at FF, was
``cfg_proj[33]`` into the port register ``cfg_proj_port[33]``, followed by
``bc_data`` inputs into ``u_input.hit_data``, whose capture registers were
clocked 16 to 22 ps later than the register that the budgets count from.

With the spare cells the read requests are no longer among the tile's ten
worst paths, and the worst setup path is a hit broadcast input with a single
hold buffer. The following table gives the worst setup and hold paths of
both builds alone (this timer) and in each placed copy.

=============  ======  ============  ==========  ==========  ==========  ==========  ==========
Build          Check   Port          Alone (ps)  u_tile0     u_tile1     u_tile2     u_tile3
=============  ======  ============  ==========  ==========  ==========  ==========  ==========
before spares  setup   rd_addr[0]    +5.6        +212.5      +403.9      +411.6      +250.7
with spares    setup   bc_data[4]    +10.3       +315.9      +456.1      +355.3      +172.1
before spares  hold    cfg_proj[33]  +4.7        +47.7       +61.2       +49.9       +46.6
with spares    hold    bc_data[1]    +2.5        +150.4      +76.8       +121.9      +214.7
=============  ======  ============  ==========  ==========  ==========  ==========  ==========

The worst setup path alone gained 4.7 ps, but its tightest copy
(``u_tile3``, +172.1 ps) has 40 ps less than the tightest copy of
``rd_addr[0]`` had.

5. Clock figures of the frozen build
====================================

Every figure is the late arrival of the rising edge of the clock at a pin,
with the constraints' derates, and so the insertion delay from the clock
port. SRAMs and the partitions' views are not counted as registers, and the
tile's 5,738 registers include its 32 spare flops. The following table gives
the insertion delay of ``clk`` to the registers and SRAM clock pins, and the
skew among the registers.

===============  ======  =========  ========  ========  =========  =========  ==============
Level or place   Corner  Registers  Min (ps)  Max (ps)  Mean (ps)  Skew (ps)  SRAMs (ps)
===============  ======  =========  ========  ========  =========  =========  ==============
lsh_tile alone   SS      5,738      199.2     211.5     204.4      12.4       201.4 to 208.5
lsh_merge alone  SS      5,108      169.5     176.7     173.4      7.2        none
top alone        SS      2,322      283.8     293.7     290.2      9.9        none
flat, u_tile0    SS      5,738      285.3     297.6     290.5      12.4       287.5 to 294.6
flat, u_tile1    SS      5,738      272.5     284.8     277.7      12.4       274.7 to 281.8
flat, u_tile2    SS      5,738      286.5     298.8     291.7      12.4       288.7 to 295.8
flat, u_tile3    SS      5,738      290.3     302.6     295.5      12.4       292.5 to 299.6
flat, u_merge    SS      5,108      270.4     277.6     274.3      7.2        none
flat, all        SS      30,382     270.4     302.6     286.5      32.2       274.7 to 299.6
lsh_tile alone   FF      5,738      120.4     132.5     125.6      12.1       123.0 to 128.8
lsh_merge alone  FF      5,108      95.8      104.1     100.5      8.4        none
top alone        FF      2,322      161.3     170.8     166.0      9.5        none
flat, u_tile0    FF      5,738      175.5     187.6     180.7      12.1       178.1 to 183.9
flat, u_tile1    FF      5,738      162.4     174.4     167.5      12.1       164.9 to 170.7
flat, u_tile2    FF      5,738      177.2     189.3     182.4      12.1       179.8 to 185.6
flat, u_tile3    FF      5,738      180.7     192.8     185.9      12.1       183.3 to 189.1
flat, u_merge    FF      5,108      160.8     169.2     165.5      8.3        none
flat, all        FF      30,382     160.8     192.8     175.8      31.9       164.9 to 189.1
===============  ======  =========  ========  ========  =========  =========  ==============

The top's registers give the same figures alone and flat. ``ring_clk``
reaches 441 registers at 197.5 to 207.6 ps at SS (mean 202.2 ps, skew
10.1 ps) and at 124.7 to 130.2 ps at FF (5.5 ps skew), alone and flat alike.
Flat, the skew of the core clock lies between the copies. At SS the merge's
registers average 274.3 ps and those of ``u_tile1`` 277.7 ps, against
290.2 ps for the top's and 295.5 ps for ``u_tile3``, while each tile keeps
its own 12.4 ps. The latency at each partition's clock pin is given in the
following table, for the top alone (against the partitions' views) and flat.

============  ============  ============  ============  ============
Pin           Alone SS      Flat SS       Alone FF      Flat FF
============  ============  ============  ============  ============
u_tile0/clk   93.0          89.8          57.7          54.5
u_tile1/clk   81.1          79.8          45.4          44.0
u_tile2/clk   94.9          92.6          59.8          57.4
u_tile3/clk   98.6          96.3          63.3          60.8
u_merge/clk   123.9         114.6         72.1          63.9
============  ============  ============  ============  ============

Each SRAM's clock pin was compared with the registers that drive its
address, data and enable pins and with the registers that its read data
reaches. The following table gives the register's arrival less the SRAM's
at SS, for the tile alone. Flat, every copy shows the same offsets.

=================================  ==========  ===============  ===============
SRAM                               Clock (ps)  Drivers (ps)     Fed (ps)
=================================  ==========  ===============  ===============
u_arrival.u_bank.u_macro           201.4       -0.7 to +3.9     -2.2 to +4.4
u_result.bank[0].u_sram.u_macro    205.5       -3.4 to +4.3     +1.8 to +4.8
u_result.bank[1].u_sram.u_macro    204.7       -2.6 to +5.0     +2.6 to +5.6
u_sorted.bank[0].u_sram.u_macro    208.5       -7.0 to +1.0     -7.0 to -3.2
u_sorted.bank[1].u_sram.u_macro    202.8       -1.3 to +6.7     -1.3 to +2.5
=================================  ==========  ===============  ===============

6. The ECO databases
====================

6.1 Worst paths
---------------

The ECO changes only the tile's encoder, and its merge and top give the
same reports as the frozen ones, path for path. The tile's ten worst paths
are still inputs into port registers, each with the port buffer and, on
every setup path, one hold buffer. The ECO's encoder paths are not among
them.

======  ==========  ===========  ======================================  ==================================
Check   Slack (ps)  Kind         Path                                    Limited by
======  ==========  ===========  ======================================  ==================================
setup   +7.2        port budget  cfg_proj[19] to cfg_proj_port[19]       670 ps outside, 1 hold buffer,
                                                                         capture 33.2 ps early
setup   +8.4        port budget  bc_data[4] to u_input.hit_data[4]       670 ps outside, 1 hold buffer,
                                                                         capture 31.9 ps early
setup   +9.2        port budget  cfg_proj[11] to cfg_proj_port[11]       670 ps outside, 1 hold buffer,
                                                                         capture 33.2 ps early
setup   +11.7       port budget  cfg_proj[16] to cfg_proj_port[16]       670 ps outside, 1 hold buffer,
                                                                         capture 33.1 ps early
setup   +12.2       port budget  bc_last to u_input.hit_last             670 ps outside, 1 hold buffer,
                                                                         capture 31.9 ps early
hold    +4.2        port budget  cfg_proj[3] to cfg_proj_port[3]         0 ps outside, capture 18.0 ps late
hold    +4.5        port budget  bc_data[39] to u_input.hit_data[39]     0 ps outside, 2 hold buffers,
                                                                         capture 25.2 ps late
hold    +5.0        port budget  cfg_proj[38] to cfg_proj_port[38]       0 ps outside, capture 17.2 ps late
hold    +5.0        port budget  bc_data[11] to u_input.hit_data[11]     0 ps outside, capture 17.4 ps late
hold    +5.3        port budget  bc_data[3] to u_input.hit_data[3]       0 ps outside, capture 17.7 ps late
======  ==========  ===========  ======================================  ==================================

The budget's reference register moved to ``u_table.value[59][4]``, 1.0 ps
later than the frozen tile's. On ``cfg_proj[19]`` the net from the port buffer
to the hold buffer now carries 13.2 fF instead of 10.4 fF, and the two
buffers take 14.8 ps longer, which puts it ahead of ``bc_data[4]``:

.. code-block:: text

    1      +7.2 ps  port budget  input cfg_proj[19]
      from cfg_proj[19]
      to   cfg_proj_port[19]$_DFF_P_/D
      period 892.9  launch 205.3  outside 670.0  data 130.9 (2 cells, 1 hold buffer)
      capture 172.1  uncertainty -27.0  pessimism 0.0  setup -24.6

Flat, the ten worst paths are those of the frozen build with the same slack
(the tile's scan hop launches 0.3 ps later). The worst setup crossing is
+151.9 ps (``u_hit_broadcast.bc_data[37]`` to ``u_tile3/u_input.hit_data[37]``)
and the worst hold crossing at FF +34.7 ps (``cfg_proj[21]`` into
``u_tile3``). The tile's ten paths in place are given in the following
table.

============  ======  ==========  ==========  ==========  ==========  ==========
Port          Check   Alone (ps)  u_tile0     u_tile1     u_tile2     u_tile3
============  ======  ==========  ==========  ==========  ==========  ==========
cfg_proj[19]  setup   +7.2        +503.1      +525.2      +541.5      +520.4
bc_data[4]    setup   +8.4        +315.0      +455.1      +354.4      +171.2
cfg_proj[11]  setup   +9.2        +508.2      +517.7      +503.0      +524.0
cfg_proj[16]  setup   +11.7       +514.1      +520.5      +512.9      +526.6
bc_last       setup   +12.2       +252.1      +485.9      +271.6      +155.5
cfg_proj[3]   hold    +4.2        +49.8       +55.5       +52.7       +37.8
bc_data[39]   hold    +4.5        +114.3      +79.4       +153.9      +214.7
cfg_proj[38]  hold    +5.0        +48.7       +56.2       +45.0       +40.0
bc_data[11]   hold    +5.0        +132.4      +72.8       +161.7      +218.5
bc_data[3]    hold    +5.3        +159.4      +87.8       +131.6      +220.6
============  ======  ==========  ==========  ==========  ==========  ==========

The merge's read data paths in place, which start at ``u_tile3``'s read
data registers, lose 5.7 and 6.0 ps against the frozen build (+235.9 ps on
``rd_data[211]``, +307.0 ps on ``rd_data[208]``).

6.2 Clock figures
-----------------

The ECO leaves the top's tree and the merge as they were, so the top's
registers, the merge's and the partition clock pins give the figures of
section 5 in every digit. Inside the tile the latest register is now
``u_window.slot[5].u_entry.list[30]``, 4.9 ps later at SS than the frozen
tile's latest. The following table gives the figures that changed.

===============  ======  =========  ========  ========  =========  =========  ==============
Level or place   Corner  Registers  Min (ps)  Max (ps)  Mean (ps)  Skew (ps)  SRAMs (ps)
===============  ======  =========  ========  ========  =========  =========  ==============
lsh_tile alone   SS      5,738      199.6     216.4     205.2      16.7       201.9 to 209.3
flat, u_tile0    SS      5,738      285.7     302.5     291.3      16.7       288.0 to 295.4
flat, u_tile1    SS      5,738      272.9     289.7     278.5      16.7       275.2 to 282.6
flat, u_tile2    SS      5,738      286.9     303.7     292.5      16.7       289.2 to 296.6
flat, u_tile3    SS      5,738      290.7     307.5     296.3      16.7       293.1 to 300.4
flat, all        SS      30,382     270.4     307.5     287.1      37.0       275.2 to 300.4
lsh_tile alone   FF      5,738      120.7     133.5     126.1      12.8       123.3 to 129.3
flat, u_tile0    FF      5,738      175.8     188.5     181.1      12.8       178.4 to 184.4
flat, u_tile1    FF      5,738      162.6     175.4     168.0      12.8       165.2 to 171.2
flat, u_tile2    FF      5,738      177.5     190.3     182.9      12.8       180.1 to 186.1
flat, u_tile3    FF      5,738      181.0     193.8     186.4      12.8       183.6 to 189.6
flat, all        FF      30,382     160.8     193.8     176.2      32.9       165.2 to 189.6
===============  ======  =========  ========  ========  =========  =========  ==============

The SRAMs' offsets against their registers at SS, for the tile alone, are
given in the following table. The result banks, beside which the encoder
stands, moved most.

=================================  ==========  ===============  ===============
SRAM                               Clock (ps)  Drivers (ps)     Fed (ps)
=================================  ==========  ===============  ===============
u_arrival.u_bank.u_macro           201.9       -0.7 to +3.9     -2.3 to +4.3
u_result.bank[0].u_sram.u_macro    208.2       -5.5 to +6.5     -0.2 to +6.7
u_result.bank[1].u_sram.u_macro    208.0       -5.4 to +6.7     -0.0 to +6.8
u_sorted.bank[0].u_sram.u_macro    209.3       -7.3 to +1.0     -7.3 to -3.4
u_sorted.bank[1].u_sram.u_macro    203.6       -1.6 to +6.7     -1.6 to +2.3
=================================  ==========  ===============  ===============

7. Against the sign-off run
===========================

The project's checks run on the layout tool's timer and the sign-off command
on its own, with its own copies of the flop libraries. The following table
compares the worst func slack of each level, setup at SS and hold at FF.
Flat timing has no sign-off figure.

============  ========  ===============  ===============  ==============  ==============
Level         Database  Setup, sign-off  Setup, this run  Hold, sign-off  Hold, this run
============  ========  ===============  ===============  ==============  ==============
lsh_tile      frozen    +10.7            +10.3            +2.6            +2.5
lsh_tile      ECO       +8.3             +7.2             +4.9            +4.2
lsh_merge     both      +30.1            +28.0            +9.5            +9.9
lsh_builder   both      +112.1           +106.9           +14.1           +14.5
flat          both                       +30.1                            +9.9
============  ========  ===============  ===============  ==============  ==============

On the frozen tile both timers name the same worst paths (``bc_data[4]`` and
``bc_data[1]``), and on the ECO tile the same worst setup path
(``cfg_proj[19]``). The ECO tile's worst hold path in sign-off is
``bc_data[39]``, which this run gives at +4.5 ps, behind ``cfg_proj[3]`` at
+4.2 ps. The merge differs as it did before the spare cells: the
sign-off's worst setup path is ``rd_data[211]``, which this run also gives at
+30.1 ps, and its worst hold path is the scan hop ``keys_q[208]`` to
``keys_q[55]``, which this run gives at +10.3 ps. At the top the sign-off's
worst setup path is ``adj_ready`` into ``u_adj_output.out_data[128]``. This
run's five worst are the hit input paths, 5.2 ps below the sign-off's figure,
and ``adj_ready`` is not among them. Both timers name the same hold path at
the top.

The sign-off's clock figures are lower. Its mean arrivals at SS are
188.4 ps for the tile, 156.6 ps for the merge and 273.0 ps for the top's
``clk`` registers, against 204.4, 173.4 and 290.2 ps here, and 189.1 ps for
the ECO tile against 205.2 ps. Its register skews are 12.0, 8.0 and 10.9 ps
against 12.4, 7.2 and 9.9 ps here, and 15.5 ps for the ECO tile against
16.7 ps.

8. Not checked
==============

Only the late clock arrivals are tabulated, and the skew figures take no
account of pessimism removal. Each check lists only its five worst paths, so
the slack of ``rd_addr[0]`` in the tile with spares was not measured. Whether
the hold buffers on the tile's inputs are needed in place was not checked.
Scan hops limit hold in func mode at the merge, the top and flat, and were
not examined further. The paths that touch SRAMs rest on their typical-only
views, but none comes among the five worst at any level.
