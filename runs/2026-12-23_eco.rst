===========================================
Late change: distance-code ECO on the tile
===========================================

1. Run
======

The late change replaces the saturating linear distance code by the
exponent and mantissa code (Chital-LSH Specification, section "Distance
code"). ``make eco`` applied ``eco/dist_encode.patch`` to a copy of the
sources, synthesized the patched tile, and ran ``flow/eco_tile.tcl`` on the
routed, signed-off tile with spares (commit 823cb8e, 8 threads). The top took
the changed tile's views by ``flow/eco_top.tcl``. Every figure before the
change comes from the whole sign-off runs of ``lsh_tile`` and
``lsh_builder`` on the frozen build, and every figure after it from those of
``lsh_tile_eco`` and ``lsh_builder_eco``, unless the ECO stage's own report
(``build/eco/lsh_tile/reports``) or flat timing is named.

2. Attempts
===========

Five ECO runs were needed. Their worst encoder slack in the ECO stage's
report (the router's timer on the extracted wires) is given in the
following table.

===  ==============================================  ===================
Run  Encoder and placement                           Encoder setup, SS
===  ==============================================  ===================
1    shift, then leading one; whole strip            -48.4 ps
2    one-hot places; whole strip                     -91.4 ps
3    as 2, input buffers; gates at the strip's edge  router left 2,616
                                                     violations
4    as 3; part of the strip                         -10.8 ps
5    as 4, bits above each place as separate ORs,    +101.6 ps
     input buffers held through repair
===  ==============================================  ===================

In run 1 the path ran through the shifter into the leading-one search, 14
gates. Run 2 removed the shifter from the long path, but the gates were
spread evenly over the strip's 60 um, half of them beside the lower result
bank, and the single-strength list registers drove the cone's inputs there:

.. code-block:: text

   216.5  430.0 ^ u_window.lst_entries[6]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   174.2  604.2 v eco_29971/Y (INVx1_ASAP7_75t_R)

Run 3 put a buffer beside each input's register and pulled every gate to
the point of the strip nearest its connections, which crowded one column of
sites. Run 4 spread the gates over a part of the strip sized for them. Its
worst path showed that repair had taken one input buffer out again, and
that the bits above each place had been built as one chain of ANDs:

.. code-block:: text

   158.1  366.3 ^ u_window.lst_entries[25]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    75.4  441.8 ^ eco_30010/Y (AND2x2_ASAP7_75t_R)
    66.7  508.5 ^ eco_30011/Y (AND3x1_ASAP7_75t_L)
    81.0  589.4 ^ eco_30012/Y (AND5x1_ASAP7_75t_L)
    89.3  678.7 ^ eco_30013/Y (AND4x1_ASAP7_75t_R)
    95.2  773.9 ^ eco_30014/Y (AND4x1_ASAP7_75t_R)

3. Fix
======

Run 5 is the ECO as committed:

- The encoder decodes every place of the leading one apart from the shift.
  A leading one at bit p of the distance with p - shift >= 4 gives exponent
  p - shift - 3 and the four bits below p, which the shift does not change,
  and a one-hot leading bit selects one place. Only the code below 16 still
  needs the shifter. The bits above each place are a separate OR, so
  synthesis builds trees and not one chain.
- Every input of the cone gets a BUFx4 beside its register, so each list
  register drives one short net. The buffers stay dont_touch through
  repair.
- The gates keep the order that averaging over their connections gives them
  and are spread over a part of the strip centred on their middle and sized
  for a third of its sites (x 61.0 to 71.0 um, y 92.8 to 112.8 um).

4. The change
=============

The picture below shows the east half of the ECO tile beside the two result
banks, drawn by ``flow/image_eco.tcl`` from the ECO tile's DEF: the added
cells in green and the spare cells in yellow. The cone stands in the strip
between the banks' write data pins, and the input buffers lie beside the
list registers to the west.

.. image:: lsh_tile_eco_strip.png
   :width: 60%

The ECO's changes are given in the following table. The sign-off
``frozen`` check counted them on the final layout, and the ECO stage's
change list gives the kinds.

==========================  ======  =========================================
Change                      Count   Cells
==========================  ======  =========================================
cells added                 682     566 cone gates, 116 input buffers
spare cells used            20      taken from the strip, 5 of them resized
cells removed               329     old encoder gates and repair buffers
cells moved                 0
nets rerouted               1,375
==========================  ======  =========================================

The removed cells are listed in ``signoff/lsh_tile_eco.frozen.toml``, which
``make eco-except`` writes from the change list. The ECO tile's LEF equals
the frozen tile's byte for byte (``make eco-frame-check``), and the ECO
top's DEF equals the frozen top's (``make eco-top-layout-check``).

5. Timing before and after
==========================

Total negative slack is zero wherever the worst slack is positive, which
holds for every figure below. The tile alone is given in the following
table.

===========================  ===========  ===========
Tile, sign-off               Before       After
===========================  ===========  ===========
setup WNS, func SS           +10.7 ps     +8.3 ps
setup WNS, shift SS          +5,717 ps    +5,717 ps
hold WNS, func FF            +2.6 ps      +4.9 ps
hold WNS, shift FF           +2.6 ps      +4.9 ps
clock skew                   12.0 ps      15.5 ps
===========================  ===========  ===========

The tile's worst setup path before and after is a port path held to its
670 ps outside budget (``rd_addr`` before, ``cfg_proj[19]`` after); the
encoder's own paths have far more slack. The ECO stage's report gives them
with the router's timer and the extracted wires:

===============================================  ===========  ===========
Encoder paths, ECO stage                         Before       After
===============================================  ===========  ===========
list registers to code registers, setup SS       +177.3 ps    +101.6 ps
list registers to code registers, hold FF        +61.0 ps     +82.3 ps
code registers to the result banks, setup SS     +528.6 ps    +526.5 ps
code registers to the result banks, hold FF      +20.6 ps     +20.6 ps
===============================================  ===========  ===========

The top alone and flat timing are given in the following table.

===========================  ===========  ===========
Top and flat                 Before       After
===========================  ===========  ===========
top setup WNS, func SS       +112.1 ps    +112.1 ps
top hold WNS, func FF        +14.1 ps     +14.1 ps
top setup WNS, shift SS      +4,747 ps    +4,747 ps
top hold WNS, shift FF       +4.6 ps      +4.6 ps
flat setup WNS, func SS      +30.1 ps     +30.1 ps
flat hold WNS, func FF       +9.9 ps      +9.9 ps
flat setup WNS, shift SS     +4,711 ps    +4,711 ps
flat hold WNS, shift FF      +5.9 ps      +5.9 ps
===========================  ===========  ===========

Flat timing reads all four tile copies with the ECO tile's netlist and
parasitics (``make eco-flat-timing``). Its worst paths lie in the merge and
are unchanged, and the tiles' registers now arrive up to 307.5 ps after the
clock port at SS, against 302.6 ps before.

6. Layout, power and drop
=========================

The sign-off figures of the tile are given in the following table.

===========================  ===========  ===========
Tile, sign-off               Before       After
===========================  ===========  ===========
DRC violations               0            0
router violations            0            0
placed cells                 30,188       30,541
cell area                    4,713.9 um2  4,749.2 um2
wire length                  202,943 um   211,715 um
power at TT                  47.13 mW     47.17 mW
static IR drop               0.42%        0.42%
===========================  ===========  ===========

At the top, the layout is unchanged and so are its DRC (0) and router (0)
figures. The top's power at TT rose from 203.09 mW to 203.23 mW, about four
times the tile's 0.04 mW, and its worst static drop from 0.893% to 0.894%
(VSS, at ``u_tile0``). The top's worst setup and hold paths lie in its own
logic, so its worst slack is the same in every digit that the sign-off
reports, although the tile's Liberty views changed.
