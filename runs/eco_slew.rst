.. ============================================================================
.. runs/eco_slew.rst
.. Slew ECO on the routed layout
.. ============================================================================

=========================================
Run Record: Slew ECO on the Routed Layout
=========================================

Sign-off run S5 failed electrical on 23 data pins over the 0.8 ns slew
limit at the slow corner, worst 0.937 ns at rebuffer3767/A. The nets cross
macro rows B and C, where no buffer can stand. The ECO stage (flow/eco.tcl,
make eco) reads the routed layout with the sign-off's own slow-corner SPEF,
takes every net over an aim of 0.72 ns, swaps a buffer driver for
sg13g2_buf_16 or inserts one at any other driver, legalizes only those
cells, destroys and reroutes the wires of the touched nets and refills.

Round E1, from the final layout, cleared all 23 pins with 4 buffers resized
and 6 inserted. The detailed router also moved a net it had not been given
(net4994) off TopMetal1 and round the west end of the rows, so 11 other
pins went over (worst 1.541 ns). Round E2, from E1's layout with E1's
extraction, resized 5 more buffers and put that net back on TopMetal1.
The sign-off command, run with --only on a private copy of the
configuration pointed at each layout, gave the figures below.

=====  ====================  ==============  ============  ==========  =========
Run    Slow slew misses      Worst slew      Setup slack   Hold slack  Router
=====  ====================  ==============  ============  ==========  =========
S5     23 pins, every mode   0.937 ns        +0.867 ns     +0.022 ns   0
E1     11 pins slow          1.541 ns        +0.853 ns     +0.022 ns   0
E2     0                     0.703 ns        +0.875 ns     +0.022 ns   0
=====  ====================  ==============  ============  ==========  =========

On the E2 layout electrical, slack, routing, placement, equiv, antenna,
clocks, lvs and grid passed. DRC, IR, power, the other checks and the
project's own checks were not run on it, and no whole sign-off run has
read it, so electrical stays open in the pending list. Because the second
round needs a sign-off extraction of the first, make cannot chain the two
rounds yet, and every round needs a sign-off check, since the router can
move nets that the ECO did not touch.
