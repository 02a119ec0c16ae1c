====================================
First full pass to GDS and sign-off
====================================

Run
===

The clock tree, routing and final stages were added (commit 69e3f46) and
all three levels went from synthesis to GDS (``make gds``, 8 threads, about
8 minutes for the three levels). The partitions were then run through the
whole sign-off, one at a time.

First attempt
=============

The first routed tile and the first sign-off runs showed four faults.

.. code-block:: text

   lsh_tile   equiv  fail macros: 1 of 345 macro inputs differ from the
                     synthesised netlist: u_arrival.u_bank.u_macro/clk
   lsh_tile   gatesim fail final/test=workload: ... word 0 differs
   lsh_tile   routing fail rules/Metal_Spacing/M4: 2 ... at the SRAM joins
   lsh_builder slack output_setup/func/SS: rst_n to hit_ready at -5.1 ps
   lsh_merge  electrical fail port_buffers: 6 ports meet logic with no buffer

1. The clock tree step hangs each SRAM's clock pin on the nearest register
   leaf after the tree is built. For the arrival bank the nearest leaf lay
   below the clock gate of the configuration copies, so the bank ran on a
   gated clock and the final netlist lost its function while the timing was
   clean. Leaves behind a clock gate are no longer candidates.
2. Stacked SRAMs abutted, which put the lowest M4 pin of one bank 48 nm from
   the next bank's obstruction against a rule of 72 nm. The banks now stand
   one row (0.27 um) apart.
3. ``hit_ready`` and ``adj_valid`` were gated by the reset after the scan
   bypass multiplexer, so the timer saw a path from the asynchronous pin
   to both outputs. They now take the synchronizer's second stage directly
   (commit 0c5fcc8); the behaviour in func mode is unchanged.
4. Every port that meets logic now gets a buffer (``flow/port_buffers.tcl``).

Results
=======

The rebuilt layouts give the following figures. Slack is the sign-off
command's, at SS for setup and the worse of SS and FF for hold.

========  ============  ==========  ========  =====  =========  ==============
Level     Setup (ps)    Hold (ps)   Power     DRC    IR drop    Verdict
========  ============  ==========  ========  =====  =========  ==============
tile      +5.7          +3.1        47.1 mW   0      0.43%      SIGNOFF PASS
merge     +30.1         +9.5        9.7 mW    0      0.41%      SIGNOFF PASS
top       +40.3 (flow)  +12.7       n/a       0      n/a        not run
========  ============  ==========  ========  =====  =========  ==============

The top's own figures are from the flow's reports. Its whole run waits for
the top's power grid, which was expected to exceed its 2% share once the
partitions' measured power (4 x 47.1 mW and 9.7 mW) is taken into account.

Not checked in this run: the top's whole sign-off, flat timing with the final
views (run separately by ``make flat-timing``), and the late change.
