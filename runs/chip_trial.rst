.. ============================================================================
.. runs/chip_trial.rst
.. Chip-level pin access of the cover abstracts
.. ============================================================================

===================================================================
Run Record: Chip-Level Pin Access of the Cover Abstracts (A1 to A4)
===================================================================

1 Trial
=======

The release 1.4 hand-off LEF is a cover abstract. Its obstructions fill
Metal1 to TopMetal1 outside the pins and the keep-out, and they touch every
pin on both long sides with no gap. The trial asks whether a chip router
can still reach every pin. Two copies of kasane_rpu are placed on a small
top, u_eye_left in R0 and u_eye_right in MY, as the integration notes
allow for the two eyes. Every block signal pin is joined to its own top
pin, and the top is routed by the router (global, then detailed) on
Metal2 to TopMetal2, with TopMetal2 allowed over the blocks. The LEF is
build/kasane_rpu_power/handoff/kasane_rpu.lef and the timing model is
kasane_rpu_func_aged_slow.lib of the same set, which is read only to link
the top. No supply is routed at this level, because the trial concerns
signal access only.

The floorplan is listed below. Every figure is a whole number of tracks of
the cells' grid (0.48 um across, 0.42 um up), so the block pins stay on the
Metal2 and Metal3 tracks in both orientations.

=============================  ===============================================
Item                           Value
=============================  ===============================================
Die                            5536.32 x 1922.76 um
Block                          2415.36 x 1519.56 um (5032 x 3618 tracks)
u_eye_left                     R0 at (201.60, 201.60)
u_eye_right                    MY at (2919.36, 201.60)
Margin around the blocks       201.60 um (420 and 480 tracks)
Gap between the blocks         302.40 um (630 tracks)
Tracks                         0.48 x 0.42 um on Metal1 to Metal5, the
                               layer's own on TopMetal1 and TopMetal2
Routing layers                 Metal2 to TopMetal2
Nets and top pins              272, 136 for each copy
Top pins                       Metal3 on the west and east die edges,
                               Metal2 on the south and north edges,
                               0.72 um long at the layer's width
Threads                        4
=============================  ===============================================

Each top pin is placed on the die edge straight out from its block pin. The
11 east pins of u_eye_left and the 11 pins of u_eye_right that face it
(its west pins, mirrored) have their top pins on the nearer of the south
and north edges, in the gap, 19.20 um from their block and 4.80 um apart.
The trial is run by make chip-trial and its planted faults by make
chip-trial-fault. Both take CHIP_LEF, CHIP_LIB and CHIP_BLOCK, so the same
targets will run on the release 2.0 abstract.

2 Result on the Release 1.4 Abstract (A1)
=========================================

Run A1 routed every net with no violation and no open pin. The lines
below are from the target's output.

.. code-block:: text

   chip-trial: 0 violations at the end of the route, 0 in the rule report
   check chip_route PASS  272 nets, each one piece touching all its pins

The main figures are listed below.

=====================================  ======================================
Figure                                 Run A1
=====================================  ======================================
Router violations, final count         0
Violations in the router's report      0
Open pins (scripts/check_chip_route)   0 of 272 nets
Global route overflow                  0
Wire length                            68,348 um (Metal2 6,074, Metal3
                                       24,666, Metal4 19,960, Metal5 17,607,
                                       TopMetal1 39, TopMetal2 0)
Vias                                   604
Antenna cure                           layer hops to TopMetal1 on 65 nets
Layout run, wall time                  0.3 to 0.5 s on 4 threads (global
                                       route 0.21 s, detailed route 0.13 s)
Planted runs, wall time                1.3 to 1.5 s (wall), 0.4 s (cap)
Both targets from an empty folder      6 s
Repeat runs                            the same routed DEF (SHA-256
                                       2d5989c1...) in every run on this
                                       abstract
=====================================  ======================================

TopMetal2 was allowed but not used, because every route reaches its pin
within the margin and the gap.

3 Pin Access
============

The last segment into each block pin is listed below, counted by the die
edge that the pin faces. It was read from the routed DEF by the open-pin
check (access.tsv in the run folder).

============  =====  =========  ==========  =====  ==============
Copy          Edge   Layer      Direction   Pins   Depth in block
============  =====  =========  ==========  =====  ==============
u_eye_left    west   Metal3     horizontal  103    0.58 um
u_eye_left    east   Metal3     horizontal  11     0.58 um
u_eye_left    south  Metal2     vertical    22     0.52 um
u_eye_right   east   Metal3     horizontal  103    0.58 um
u_eye_right   west   Metal3     horizontal  11     0.58 um
u_eye_right   south  Metal2     vertical    22     0.52 um
============  =====  =========  ==========  =====  ==============

Every pin is entered in its layer's preferred direction, straight in from
outside the outline, by a wire of the layer's minimum width (0.20 um),
which is the pin's width. No via lands on a block pin. The wire ends on the
first track inside the pin and with its 0.10 um end extension covers the
outer 0.58 um of the 0.72 um pin on Metal3 (0.52 um on Metal2). Over that
length both sides of the wire lie on the pin's sides, so the wire runs
alongside the obstruction at 0 um on all 272 pins. No routed shape overlaps
an obstruction, and none lies inside a block outline outside its pin.

The router has no separate pin-access step and printed no access-point
message (no line on access in its log). As a second opinion, OpenROAD's
own pin-access analysis was run by hand on the placed top and its rule
check on the routed DEF (not part of make chip-trial). The pin-access analysis found 1,088 access points on the
272 block pins (4 for each), all planar and none by via, and no pin
without one. The rule check found no violation. Both rule checks accept
the wire at 0 um from the obstruction because it lies inside the pin,
whose own sides touch the obstruction.

No pin needs a clearance in the cover for this router. Access rests on a
straight entry at the pin's width, however. A wider wire, a jog or a via
inside the pin would meet the obstruction.

4 Planted Faults
================

The open-pin check was run on three copies of the A1 routed DEF, each with
one net cut. The whole trial was run on two copies of the LEF in which the
access to fs_tdata[0] is closed. A wall is an obstruction on Metal3 just
outside the outline across the pin's outer end (0.5 um deep, 0.3 um past
each side of the pin). A cap is an obstruction over the outer half of the
pin. The results are listed below.

==============================  ==============  ===========================  =====
Case                            Router's count  Open-pin check               Trial
==============================  ==============  ===========================  =====
Last segment into the pin       n/a             misses the block pin         FAIL
Segment between two vias        n/a             routed in 2 pieces           FAIL
All wiring of the net           n/a             no wire                      FAIL
Wall across the outer end (A2)  6               not run                      FAIL
Cap over the outer half (A3)    0               0.0720 um2 over              FAIL
                                                obstructions in each copy
==============================  ==============  ===========================  =====

The wall gave shorts with the obstruction on both copies. The lines below
are from the router's report.

.. code-block:: text

   violation type: Short
        srcs: net:left_fs_tdata[0] inst:u_eye_left
        bbox = (201.1000, 763.8800) - (201.6000, 764.0800) on Layer Metal3
   violation type: Cut Short
        srcs: net:right_fs_tdata[0] inst:u_eye_right
        bbox = (5334.1450, 763.8850) - (5334.3350, 764.0750) on Layer Via2

The cap was not seen by the router, nor by OpenROAD's rule check on the
same routed DEF, which is the A1 layout bit for bit. Both treat an
obstruction that lies over a pin as part of the pin. The open-pin check
therefore also fails any routed shape that overlaps an obstruction, and
that item alone fails A3. The same faults on scan_en (a south pin) and on
px_data[3] (a pin that faces the other copy) failed in the same way.

5 Result on the Release 2.0 Abstract (A4)
=========================================

make compact-handoff runs the same trial on the cover abstract of release
2.0 (2124.96 x 1338.12 um), built by the same rule, with the keep-out free
of every layer. Run A4 routed all 272 nets with no violation and no open
pin, each pin entered straight along its layer as in A1, and the planted
cuts and closed-pin abstracts failed as they must. The lines below are
from the target's output.

.. code-block:: text

   chip-trial: 0 violations at the end of the route, 0 in the rule report
   check chip_route PASS  272 nets, each one piece touching all its pins
   chip-trial PASS  build/kasane_rpu_compact/handoff/kasane_rpu.lef
   chip-trial-fault: the check failed on every cut and the trial on every closed pin, as they must

6 Not Checked
=============

- No DRC of a merged GDS of the top. The rule checks above work on the
  abstract, not on the block's layout.
- No timing at the top. The model only links the netlist.
- No supply grid at the top, and so no chip TopMetal2 straps over the
  blocks.
- The orientations MX and R180 were not placed.
- The open-pin check reads only what this router writes. It fails on a
  VIAS section, a non-default rule, a mask, a rotated via or a polygon
  instead of reading them.
