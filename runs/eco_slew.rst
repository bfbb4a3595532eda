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

Convergence at the cause (runs F1 to F4)
========================================

Run S9 needed four ECO rounds, and the trunk reroute cleared its last stray
net in round 4 of 6. The nets over the aim were read from the filled layout
of S10 (commit a13f959) with the flow's extraction, and fall into two
classes. Every one runs from channel 2 to channel 1 across the macro rows B
and C, which stand back to back with no room for a buffer between them.

- Nets across the rows driven by a size-2 buffer or a scan flop
  (rebuffer4960 at 1.02 ns, the pose[1] flop at 0.95 ns, two more at
  0.73 ns). Of the 328 nets that cross the rows, 193 had a driver under
  size 8, and the strong-driver step at global route took only those whose
  estimate exceeded 0.60 ns.
- A scan_en net across the rows (rebuffer2555, buf_2 to three SCE pins,
  0.76 ns). Timing-driven placement had buffered scan_en as a chain of
  1,199 cells, 28 levels deep, which crossed the rows in several places.

The fixes went into the stages that make these nets.

- Placement (flow/enable_tree.tcl): the placement's buffers on scan_en and
  test_mode are taken out, and each port drives a root buffer at the port
  and a tap at each channel mouth in the spine (2,903 and 2,905 scan_en
  pins). The repair then builds each tap's tree inside its channel.
- Global routing (flow/route_global.tcl): every net across the rows whose
  driver is weaker than size 8 gets a buf_8 at its driver before the first
  global route (279 nets in F4). The slew-based insertion after repair stays
  (10 nets in F4) and is now followed by a full global route.
- Trunk reroute (tools/hooks/route_trunk.tcl): each round names every trunk
  net as a first net, after the strays, so routed trunk wire gives way last.

The repair margin on global routes stays at 40 % of the slew limit; the
difference between the estimate and the extraction was not measured net
by net for other classes, because no net outside these two came over the
aim. Three of the four runs below were stopped and not taken in.

- F1 inserted the crossing buffers after the repair rounds in an
  incremental global route, and ran the main detailed route without timing
  with the trunk nets first. The route left 1,727 violations over
  u_bank_l0_r1_w1 and was stopped.
- F2 kept the trunk nets first with timing on. The main route left 1,510
  violations, the trunk hook needed five rounds, and it was stopped.
- F3 added the planned scan_en tree and the new trunk hook. The route
  closed, but ECO round 1 found 9 nets over the aim (worst 1.340 ns), and
  two buf_16-driven nets stayed over after round 3. The crossing nets that
  the incremental reroute had touched carried 2.0 to 2.5 mm of wire for a
  420 um span, mostly on Metal5, because they were given only the tracks
  left over the macros.
- F4 (commit 9f35cac) moved the crossing insertion ahead of the first
  global route. The lines below are from its log.

.. code-block:: text

   route: 279 nets across the back-to-back rows got a strong driver
   route: 10 nets near the slew limit got a strong driver
   route: 0 gcell edges over capacity
   route: 2 trunk nets off the trunk layers or the rule
   route: round 1 routes 2 trunk nets again: clknet_0_trunk_pix_clk_north_net12073 clknet_0__00644_
   route: 0 trunk nets off the trunk layers or the rule after repair
   eco: round 1: 0 nets over 0.72 ns, 0 pins over 0.80 ns, worst 0.000 ns
   eco: clean after round 1

The table below compares the layouts of S10 and F4, both read with the
flow's extraction at the slow corner.

===========================================  ==================  ==================
Class                                        Run S10             Run F4
===========================================  ==================  ==================
Crossing nets over 0.72 ns, weak driver      4 (worst 1.017 ns)  0
scan_en nets over 0.72 ns                    1 (0.76 ns)         0
Other nets over 0.72 ns                      0                   0
Worst slew of any net across the rows        1.017 ns            0.489 ns
Crossing nets with a driver under size 8     193 of 328          12 of 320
ECO rounds to a clean round                  4                   1
Trunk reroute rounds after detailed route    4                   1
Trunk nets stray after the first round       22                  0
===========================================  ==================  ==================

The 12 weak crossing nets of F4 were made after the insertion, by the
repair rounds and hold repair, and their worst slew is 0.489 ns. The
repair also resized both scan_en taps to buf_1 and put a repeater on the
root net in the spine; one net of logic behind scan_en (net4, which feeds
combinational logic, not SCE pins) still crosses the rows, driven by an
inserted buf_8. On the F4 layout the sign-off command's slack, electrical
and clocks groups passed (setup +0.697 ns, hold +0.044 ns), as did the
project's clock checks (skew 0.389 ns, insertion 1.775 ns, clock slew
0.274 ns at the slow corner).
