.. ============================================================================
.. runs/compact.rst
.. Floorplan trials and closure of release 2.0
.. ============================================================================

===================================================================
Run Record: Release 2.0, the Compact Derivative (D1 to D7, T2)
===================================================================

1 Floorplan Trials
==================

Release 2.0 lays out the release 1.4 netlist in a core of 348 rows and
4385 sites (Kasane-RPU Design Specification, section 19). Each trial
below was run from the floorplan to global route, with the CTS and ECO
settings of the release, and judged from the picture, the congestion
report and the worst paths before any detailed routing. All ran on 8
threads of one machine, in 1 to 2 minutes to global route. Timing is
func_aged at the slow corner after the repairs on global routes. The
overflow is the flow's count of gcell edges over capacity after the last
global route, and the last column the router's own estimate of the die
share that asks more than detailed routing can fill.

=====  ==============================================  ========  =========  ========  =========  ==============
Run    Arrangement                                      WNS (ns)  TNS (ns)   Edges     Crossing   Die over 100 %
                                                                             over      nets       (worst)
=====  ==============================================  ========  =========  ========  =========  ==============
D1     Plan: rows B and C from 119.20 um, no gap        +0.486    0.000      63        368        14 % (141 %)
D2     D1 with the east die margin closed below         +0.239    0.000      9         368        11.7 % (152 %)
       TopMetal1
D3     D2 with the channels capped at 0.55 during       -0.551    -1.267     261       433        17.3 % (172 %)
       global placement (partial blockages)
D4     D2 with the sensor link, packet parser and       -0.957    -24.216    1,449     458        20.3 % (190 %)
       configuration fenced into the corridor and
       the video timing east of row D
D5     D2 with the global router counting 0.70 of the   -0.313    -1.436     2,805     368        0.5 % (120 %)
       TopMetal1 tracks
D6     D5 with rows B and C from 59.60 um and two       +0.530    0.000      1,940     352        0.2 % (105 %)
       crossing gaps of 29.80 um
D7     D5 with rows B and C from 59.60 um and one       +0.593    0.000      1,616     323        0.3 % (112 %)
       crossing gap of 59.60 um before the mesh macro
=====  ==============================================  ========  =========  ========  =========  ==============

D1 was the plan's arrangement. Almost all of its overflow (344 of 355
tracks) lay in the 10 um die margin east of rows B and C, where some 30
nets between the channels climbed on Metal2 past the mesh macros, which
now reach the east core edge. Closing that margin below TopMetal1 (D2)
left 9 edges. D2 was taken to detailed routing and stopped after eight
iterations: 10,125, 5,622, 5,033, 4,452, 3,301, 2,950, 3,396 and 3,546
violations, of which 4,429 of the last full report lay over rows B and C
on Metal5, TopMetal1 and TopVia1, at the pin edges of the macros. About
420 nets have cells on both sides of rows B and C, spread evenly along
them, and without the base block's spine each must cross on TopMetal1 or
in the corridor.

D3 and D4 tried the plan's placement of the units that need no macro pin.
Capping the channels pushed them to 46 % and the corridor and the areas
east of rows A and D to 75 %, but lengthened the nets and added crossings.
Fencing four of those units into the corridor and east of row D was
worse again: their nets reach every unit, and the reset recovery paths to
the mesh led the worst slack. Both were dropped.

D5 explains D2. TopMetal1 tracks lie at 2.28 um, but a wire and its
spacing take 3.28 um, so the global router had counted about 44 % more
TopMetal1 capacity than detailed routing can use. With 0.70 of the tracks
counted, the crossing demand overflowed over rows B and C and in the
corridor. D6 and D7 give the 119.20 um of free core width beside the
macros of rows B and C to a corridor of 59.60 um and to crossing gaps
between the macros, with no rows in them, so that crossings pass on
Metal2 to Metal4. D7, one gap beside the mesh macro, had the best slack,
the fewest crossing nets and edges over capacity, and went to detailed
routing, which ended with 0 violations after 7 iterations (2,656, 585,
428, 235, 162, 10 and 0). The overflow that the global router still
counts in D7 lies in the corridor beside rows B and C and on TopMetal1,
where its reduced count is conservative.

2 Closure
=========

D7 was taken to GDS with the slew ECO (5 rounds, clean) in 12 minutes.
Its own clock check failed one item that the release adds: counted from
the earliest early arrival, the pix_clk spread was 0.633 ns at the slow
corner, aged, against 0.6 ns, with a skew of 0.467 ns (0.60 ns fresh).
Every other own check passed on it. Its whole sign-off (S21) passed the
28 checks it reached, LVS among them, before it was stopped for the
change below; DRC, the goals and the record were not reached.

Run T2 built the tree of D7 to a skew bound of 0.20 ns instead of the
base block's 0.30 ns (flow/settings/cts_release_2_0.tcl), from the placed
layout of D7. Detailed routing again ended with 0 violations, and the
slew ECO was clean after 4 rounds. The clock figures of the two layouts
are listed below (own clock check, slow corner, func_aged).

=====================================  ===========  ===========
Figure                                 D7           T2
=====================================  ===========  ===========
pix_clk skew                           0.467 ns     0.315 ns
pix_clk spread from the earliest       0.633 ns     0.500 ns
early arrival
pix_clk insertion delay                1.694 ns     1.628 ns
sns_clk skew                           0.176 ns     0.113 ns
Worst clock-pin transition             0.235 ns     0.299 ns
=====================================  ===========  ===========

T2 is the layout of release 2.0. Its whole sign-off S22 (--record, 26
minutes beside other runs) gave SIGNOFF PASS with 30 checks: the lines
below are from its report.

.. code-block:: text

   PASS  frozen       2 of 2 items passed
   PASS  drc          3 of 3 items passed   (ran 862 KLayout rules)
   PASS  lvs          11 of 11 items passed (compared 96809 instances, 40860 nets and 138 ports)
   PASS  ir           drop/VDD 0.071944 % 0.777 mV, drop/VSS 0.12741 % 1.38 mV
   PASS  goals        die_area_um2 2.8435e+06 (at most 2.85e+06), power_mw 21.132 (at most 27)
   figures: setup_slack_ns=0.63066 hold_slack_ns=0.071075 power_mw=21.132 cell_area_um2=7.0757e+05
   SIGNOFF PASS kasane_rpu_compact: 30 passed; not applicable: rebuilt, levels, faults, record

The own checks on T2 all passed (make compact-checks): clock and trunk at
every corner with both skew counts, the floorplan check with the planned
macro places, the region densities, the cover abstract and the keep-out
with no well margin, scan shift with the new chain order, the four-state
reset check, the spare-cell check and its faults, and the pin order
against release 1.4. Each check that the release adds failed on its
planted input: a pin moved into the keep-out, the even mesh macro moved
9.60 um west, channel 1 filled to 80 %, an NWell shape 0.1 um inside the
keep-out, and two traded pins. The densities of the final layout are
listed below (make compact-density, limit 0.70 each).

==============  =========  ===========  =========
Region          Placed     Global route Final
==============  =========  ===========  =========
Corridor        28.0 %     30.7 %       30.7 %
East of row A   13.1 %     13.3 %       13.3 %
Channel 1       54.6 %     58.0 %       58.0 %
Channel 2       62.5 %     67.0 %       67.0 %
East of row D   17.7 %     18.7 %       18.7 %
==============  =========  ===========  =========

The power by group of instances (scripts/power_groups.py) against
release 1.4 is listed below.

=================  ===============  ===============
Group              Release 1.4      Release 2.0
                   (R8)             (S22)
=================  ===============  ===============
Band macros        2.60 mW          2.60 mW
Mesh macros        0.22 mW          0.22 mW
Clock tree         5.36 mW          5.12 mW
Logic              12.95 mW         12.83 mW
Spare cells        0.55 mW          0.37 mW
Block              21.67 mW         21.13 mW
=================  ===============  ===============

3 Release Runs
==============

Each release run was made in a fresh clone beside the lock, so that the
sign-off's lock check applied, with an empty build folder and 8 threads,
beside the other runs listed here. The results are listed below.

=====  ========  ==========================================  ==========================================
Run    Commit    Command                                     Result
=====  ========  ==========================================  ==========================================
R9     5a2c2cd   make signoff COMPACT_SIGNOFF_FLAGS=         releases 1.0 to 1.4 held to their DEFs;
                 --release, then make handoff (at            release 2.0 layout equal to S22; own
                 2d4b833)                                    checks pass; sign-off FAIL on gatesim:
                                                             +test=edges +full gave no verdict in 20
                                                             minutes; 5,445 s; make handoff built the
                                                             six sets in 5,219 s
R9B    2d4b833   signoff run ... --release in the R9 clone   SIGNOFF PASS, 31 checks, 28 minutes
R10    2d4b833   make signoff COMPACT_SIGNOFF_FLAGS=         releases 1.0 to 1.4 held to their DEFs;
                 --release                                   release 2.0 layout equal to S22;
                                                             SIGNOFF PASS, 31 checks, record 17 of
                                                             17; every own check passes; 5,428 s
R9A    2d4b833   make signoff-all with --release for every   SIGNOFF PASS for all six releases and
                 release (clone of 5a2c2cd brought to        every own check; 11,470 s
                 2d4b833 before its release 2.0 steps)
=====  ========  ==========================================  ==========================================

The gate-level run +test=edges +full took 885 s of its 1,200 s in S22
and timed out in R9, where four runs shared the machine. Commit 2d4b833
sets patience = 2 in the release's sign-off configuration, which doubles
every tool's time-out and changes no limit. The lines below are from R10.

.. code-block:: text

   check release_def PASS  build/kasane_rpu/final.def is the layout of release 1.0 (sha256 c887b5c7...)
   check power_def PASS  build/kasane_rpu_power/final.def is the layout of release 1.4 (sha256 874bce86...)
   PASS  lock         3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS kasane_rpu_compact: 31 passed; not applicable: rebuilt, levels, faults
   power-open-power: 39.02 mW with the gate forced open, goal 27.0 mW

4 Not Checked
=============

- Channel 2 stands at 67.0 %, 3 points under its limit. The limit is the
  base block's whole-core figure applied to each region, not a measured
  routability bound of these channels.
- The plan's units without macro pins stay where the timing-driven
  placer puts them (runs D3 and D4); the corridor and the areas east of
  rows A and D hold 13 to 31 % of their room.
- The global router still counts 1,616 gcell edges over capacity in D7
  and T2, mostly in the corridor beside rows B and C and on TopMetal1 at
  the reduced count. Detailed routing closed in both, which is the
  judgement that stands.
- The TopMetal2 straps of the chip over the block, and another offset of
  them, were not analysed; the IR figure assumes the pattern of section
  13.3 of the integration notes.
