==============================================
Distance cut as a metal-only fix (release 1.2)
==============================================

1. Run
======

The distance cut (Chital-LSH Specification, section "Distance cut") was
made in metal alone on the changed tile of release 1.1. ``make metal``
applied the patch sets of ``eco/`` and ``eco/metal/`` to a copy of the
sources, synthesized the fixed tile for the sign-off's equivalence, and ran
``flow/metal_tile.tcl``, ``flow/metal_route.tcl``, ``flow/metal_splice.py``
and ``flow/metal_final.tcl`` on the changed tile's routed database, then
``flow/eco_top.tcl`` for the top with the fixed tile's views (8 threads).
The figures come from the stage's own reports (``build/metal/lsh_tile``)
and from the whole sign-off run of ``lsh_tile_metal``, as noted in each
table, on the build of the release commit (README, section "Status").

2. Spares and nets
==================

The fix takes 138 spares, every one in the strip beside the result banks.
They are given by type in the following table, from the stage's change list.

==========  =====  ==================================================
Spare       Taken  Use
==========  =====  ==================================================
AO22x1      22     ID bits, complements of ID, ~cut, address, cut
AOI22x1     10     ID bits, true ID, ~cut, address, cut
NOR2x1      32     code bits 0 to 6 (28) and the select of each entry
NAND2x1     44     inverters, inputs joined
INVx1       12     inverters of the select paths and own ID bits
OAI21x1     4      first gate of each entry's select
BUFx2       14     select branches (12) and two own ID bits
==========  =====  ==================================================

No cell was added, removed, moved, resized or swapped in threshold voltage.
The sign-off's ``frozen`` check of ``lsh_tile_metal`` passed all 10 items
against the changed tile's final DEF, with 0 cells added, 0 removed, 0
resized, 0 moved and 244 nets rerouted, and the layers V4, M5, V5 and M6
unchanged. The nets of the fix are counted in the following table, from the
stage report.

========================================  =====
Nets                                      Count
========================================  =====
existing nets that lose pins (cut)        82
existing nets that gain pins (joined)     84
new nets between spares and inverters     138
nets routed again                         244
nets with other wire from V4 up           0
========================================  =====

The 82 cut nets are the 60 input nets of the word's inverters and the 22
tie nets of the spare groups whose cells were taken. The 244 nets were
routed on M1 to M4 with vias V1 to V3 alone: 820 um of M1, 940 um of M2,
2,414 um of M3 and 883 um of M4, with 1,253 V1, 1,906 V2 and 1,247 V3 vias.
Every other net kept its wire, so nothing changed from V4 up. The router's
rings on 28 tie nets, closed through their cells' pins, are the only
wiring faults, and no design rule marker is left.

3. Routing
==========

The first try routed the changed nets in the database, incrementally, as
the late change did. The router also rerouted 1,205 nets that the fix does
not touch and changed the wire from V4 up on 544 of them, so it was
dropped. The route now runs in a session of its own, read from DEF, where
every other net is special with its wire as fixed shapes. Three causes then
stopped the route, each found in the router's reports and removed in turn:

- On M2 to M4 alone 1,373 markers stayed, 300 of them in a 2 by 2 um spot
  of the late change's encoder cone, where the register outputs and the
  strip meet. With M1 as well, the route closed.
- With the own ID taken at the write address registers, 43 pins broke the
  slew limit, and a select path tapped at the register missed by 52 ps.
  The own ID and the select now come from behind buffers (section 4).
- The new buffers moved nets into the seam between the two result banks,
  where the router found more nets than tracks and left 3 to 25 markers.
  Half of that corridor's global routing capacity is taken away, and the
  route closes on its first call.

4. Timing
=========

Slack into the 128 write data pins of the result banks, before and after
the fix, is given in the following table from the stage reports (layout
timer, extracted wires, derates in).

==========  =====  ===========  ==========  ======================
Scene       Check  Before (ps)  After (ps)  Worst path after
==========  =====  ===========  ==========  ======================
func, SS    setup  +426.8       +26.0       own ID and select
func, FF    hold   +31.0        +50.4       own ID
shift, SS   setup  +9,534.0     +9,133.2
shift, FF   hold   +31.0        +50.4
==========  =====  ===========  ==========  ======================

The select path keeps +26.0 ps at SS and +60.7 ps of hold at FF, and the own
ID path +26.0 ps and +50.4 ps. The tile's worst setup and hold slack
elsewhere are unchanged (+6.3 ps and +6.1 ps in the layout timer).

5. Spare inventory
==================

The spares of the fixed tile are given by type in the following table,
from ``make spare-inventory``.

==========  ==============  ==============  ==========
Spare       Strip used      Strip free      Grid free
==========  ==============  ==============  ==========
AO22x1      22              0               10
AOI21x1     0               22              10
AOI22x1     10              12              10
BUFx2       14              8               10
DFFHQNx1    0               22              10
INVx1       29              15              20
NAND2x1     44              0               20
NOR2x1      33              11              20
OAI21x1     4               18              10
TIELOx1     0               22              10
total       156             130             130
==========  ==============  ==============  ==========

Of the used spares, 18 served the late change and 138 the fix. A later fix
finds no AO22 or NAND2 in the strip, and the grid's ten AO22 stand 40 to
130 um from the word registers.

.. image:: lsh_tile_metal_strip.png

The picture shows the strip of the fixed tile beside the two result banks,
with the used spares in the first highlight colour and the free ones in the
second.
