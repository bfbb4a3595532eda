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
clocks, lvs and grid passed. DRC, IR, power and the project's own checks
were not run on it. Because the second round needed a sign-off extraction
of the first, make could not chain the two rounds.

Chained rounds (run E3)
=======================

The ECO is now part of the flow. The fill stage saves 10_filled, and the
final database comes from rounds of two sessions each: an extraction of
the current layout with the kit's rules and cut resistances
(flow/extract.tcl) and a repair round on that extraction (flow/eco.tcl).
The first round that finds no net over the aim gives final.odb, so make
final and make signoff include the ECO. From the routed layout of run S5,
the rounds printed the lines below.

.. code-block:: text

   eco: round 1: 10 nets over 0.72 ns, 22 pins over 0.80 ns, worst 0.950 ns rebuffer3767/A
   eco: round 1: 4 drivers resized, 6 buffers inserted
   eco: round 2: 6 nets over 0.72 ns, 13 pins over 0.80 ns, worst 1.170 ns _34839_/A
   eco: round 2: 4 drivers resized, 2 buffers inserted
   eco: round 3: 0 nets over 0.72 ns, 0 pins over 0.80 ns, worst 0.000 ns
   eco: clean after round 3

Round 2 again found nets that the router had moved in round 1 without
being asked, as in run E1. The flow's extraction is the layout tool's own
engine on the kit's rules. On the S5 layout it found 22 pins over the limit
(worst 0.950 ns) where the sign-off's extraction found 23 (worst 0.937 ns),
which the 0.08 ns between the aim and the limit covers. The whole sign-off
run S6 read the E3 layout.

Sign-off run S6
===============

Run S6 read the E3 layout (commit 7a0fe9a) whole, in all four modes at
every corner, with --record. Every check of the design and the layout
passed. electrical and record failed only because their pending rows no
longer had anything under them, and the rows were then removed. The lines
below are from its report.

.. code-block:: text

   FAIL  electrical   37 of 38 items passed, 147 s
           fail pending/*: nothing fails under the pending row kasane_rpu:electrical: remove the row
   PASS  slack        78 of 78 items passed, 160 s
   PASS  routing      6 of 6 items passed, 383 s
   PASS  lvs          11 of 11 items passed, 777 s
   PASS  ir           2 of 2 items passed, 1064 s
   PASS  drc          3 of 3 items passed, 2164 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row kasane_rpu:record: remove the row
   SIGNOFF FAIL kasane_rpu (not signed off): 28 passed; failed: electrical, record

The figures that changed from run S5 are listed below.

==============================  ===============  ===============
Figure                          Run S5           Run S6
==============================  ===============  ===============
Data slew pins over 0.8 ns      23               0
Worst data slew, slow corner    0.937 ns         0.713 ns
Setup slack, worst              +0.867 ns        +0.859 ns
Hold slack, worst               +0.022 ns        +0.022 ns
Placed cells                    37,767           37,776
Standard-cell area              667,543 um2      668,187 um2
Static IR drop, VDD             1.31 mV          1.32 mV
DRC and router violations       0 and 0          0 and 0
==============================  ===============  ===============
