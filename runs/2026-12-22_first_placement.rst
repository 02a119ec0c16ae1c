========================================
First placement of all three levels
========================================

Run
===

The three levels were synthesized and placed from the RTL of commit edbb3e9
(``make place``, 8 threads): floorplan from the measured cell areas, pins and
macros placed by query, power grid, scan swap, global placement, stitching
by location, timing-driven placement, repair and legal placement. Clocks
were ideal.

Results
=======

Setup slack was positive at every level, so the trial netlist met the goal
of placed slack within about 5% of the period without further RTL change.
The project's floorplan check failed on the scan chains:

.. code-block:: text

   lsh_merge    FAIL scan chain 0  2554 flops
   lsh_merge    FAIL scan chain 1  2554 flops
   lsh_builder  FAIL scan chain 18  2324 flops, clk

The chain count of 20 had been fixed before the flop counts were known. The
merge holds 5,108 flops and the top's own clk domain 2,324, so two chains
each, and one at the top, broke the specification's limit of about 1,500
flops per chain.

Fix
===

The chain count went from 20 to 23 (commit 8b9719b): four chains in the
merge and two clk chains at the top, with the ring_clk chain kept apart.
The RTL's scan ports, the constraints, the flow settings, the check and the
documents follow the new map. The next placement gave the following chains
and slacks.

========  =========================  ===========  ==========
Level     Chains (flops)             Before (ps)  After (ps)
========  =========================  ===========  ==========
tile      4 x 1,426 to 1,427         +41.6        +39.6
merge     4 x 1,277                  +16.6        +12.3
top       2 x 1,161 clk, 441 ring    +84.2        +168.8
========  =========================  ===========  ==========

The tile's flops rose from 4,803 to 5,706 between the two runs because the
tile's long paths were split in the RTL in between (commit 856f2db), not
because of the chain change. The tile's chains now stand at 95% of the limit.

Not checked in this run: clock tree, routing, hold, power.
