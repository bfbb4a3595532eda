.. ============================================================================
.. runs/rebuild_release.rst
.. Clean rebuilds and the release run
.. ============================================================================

=================================================
Run Record: Clean Rebuilds and Release (R1 to R3)
=================================================

1 Clean Rebuild R1
==================

Run R1 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at
commit 7a4dae6, with ``build/`` a link to a new, empty folder, at the
pinned 8 threads. It rebuilt the block from the grade and synthesis to the
GDS, ran the whole sign-off command and then the project's own clock,
trunk, floorplan, scan and reset checks. It ended with SIGNOFF PASS (29
checks passed; the record check only wrote its figures), the goals check
passing with die_area_um2, and every own check passing.

The wall time of each stage is listed below, from the time stamps of the
stage outputs.

==========================  ===========  ===========
Stage                       R1           R2
==========================  ===========  ===========
Grade and synthesis         5 s          5 s
Outline and floorplan       under 1 s    1 s
Grid and scan flop swap     1 s          1 s
Global placement            4 s          4 s
Scan stitch, detailed       1 s          1 s
placement
Clock trees and repair      18 s         18 s
Global routing and repair   30 s         36 s
Detailed routing and trunk  107 s        111 s
reroute
Fill                        2 s          2 s
Slew ECO (one round)        2 s          3 s
GDS merge and picture       18 s         26 s
Sign-off command            45 min 55 s  19 min 5 s
Own checks                  4 min 44 s   4 min 52 s
==========================  ===========  ===========

The sign-off command of R1 took longer than that of R2 because two other
jobs shared the machine's 15 cores during R1. R2 (section 4) is listed
beside it.

2 Figures Against S9
====================

R1 is the first whole run with the timing exceptions of runs X1 to X3, so
its constraints differ from those of S9. The main figures are listed below.

======================  ===========  ===========  =========
Figure                  S9           R1           Change
======================  ===========  ===========  =========
Setup slack, slow aged  +0.749 ns    +0.809 ns    +0.7 %
                                                  of period
Hold slack, fast aged   +0.061 ns    +0.025 ns    -0.4 %
                                                  of period
Instances               37,807       37,664       -0.4 %
Cell area               671,197 um2  671,551 um2  +0.05 %
Wire length             2,395,910    2,426,508    +1.3 %
                        um           um
Power                   37.98 mW     37.96 mW     -0.03 %
Excepted endpoints      28,044       4,804        exceptions
                                                  narrowed
Timed endpoints         71,280       59,660       exceptions
                                                  narrowed
======================  ===========  ===========  =========

Every figure lies within the record's 2 % except the endpoint counts,
which the exception narrowing of runs X1 to X3 moved on purpose. R1 was
run with --record and renewed them.

3 Causes Found
==============

Stale placement. Run X3 was made in a build folder that already held a
placement, and ``make final`` placed again only from the clock tree,
although every layout stage reads the mode's constraints with the grade.
The stamps of the grid, scan, placement and stitch stages hashed their own
script and input DEF only, so a constraint change kept a placement made
under the old constraints. R1, from an empty folder, placed with the new
constraints, and its global placement DEF differs from that of X3.
Commit 4797b65 hashes the constraints, the grade, the kit's views, the
hooks and the router's version into every stage's stamp. A run that
reused a build folder after that commit placed again as it must, and came
out bit-identical to the empty-folder run of the same commit (final.def
sha256 c887b5c7, runs W2 and R2).

Trunk nets narrowed at their pins. In R1 the detailed router left 11 trunk
nets with a stretch of 11 to 23 um at the default width (on Metal5 or
TopMetal1) or on Metal4, each within 3 to 48 um of a buffer pin of the
net, where the cells around the pin left no room for the wide wire.

.. code-block:: text

   [WARNING DRT-9919] 297.3 um of wire of 24 nets could not keep their non-default
   rule away from pins and are written as taper.
   route: 11 trunk nets off the trunk layers or the rule
   route: round 1 routes 11 trunk nets again ...
   route: round 4 routes 20 trunk nets again ...
   route: 0 trunk nets off the trunk layers or the rule after repair

The trunk reroute needed four rounds, against the target of none after the
first. A reroute of the same layout that took up the nearby trunk nets
from the first round on still needed three. The fix is in the stage that
places the cells: commit 96ba586 keeps free sites beside each of the 2,017
cells on a trunk net from the clock tree stage on. Two trial layouts from
the same placement tested it (W1 with 4 sites, W2 with 2).

=====  ========  ==============  ===========  ==========  ===========  ==========
Run    Padding   Trunk nets off  Reroute      ECO repair  Setup slack  Hold slack
       (sites)   after routing   rounds       rounds      (sign-off)   (sign-off)
=====  ========  ==============  ===========  ==========  ===========  ==========
R1     0         11              4            0           +0.809 ns    +0.025 ns
W1     4         2               1            1           +0.728 ns    +0.025 ns
W2     2         2               1            0           +0.803 ns    +0.019 ns
=====  ========  ==============  ===========  ==========  ===========  ==========

With 4 sites the placement moved more, the global-route setup slack fell
to +0.230 ns on a reset recovery path through a long repair chain, and the
slew ECO had to resize two drivers (3 pins over 0.80 ns, worst 0.980 ns).
With 2 sites the routed layout needed no repair at all, so 2 was kept. The
commit message of 96ba586 calls W2 "P2"; it is the same layout.

4 Release Run R2
================

Run R2 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone at
commit 2d561ed, with an empty build folder and 8 threads. That commit holds
the padding of 96ba586 and the record of R1. A first start with
``--release --record`` stopped at once, because the command compares a
release with the record and writes no record in the same run:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

R2 rebuilt the layout in 3 minutes 28 seconds. Its final DEF is
bit-identical to that of W2 (sha256 c887b5c7). After detailed routing 2
trunk nets were off their rule, the first reroute cleared both, and the
slew ECO found nothing to repair:

.. code-block:: text

   route: 2 trunk nets off the trunk layers or the rule
   route: round 1 routes 2 trunk nets again: clknet_0__00661_ clknet_0__00652_
   route: 0 trunk nets off the trunk layers or the rule after repair
   eco: round 1: 0 nets over 0.72 ns, 0 pins over 0.80 ns, worst 0.000 ns
   eco: clean after round 1

The sign-off command ended as below, and the project's clock, trunk,
floorplan, scan and reset checks passed after it, so make ended with
exit 0.

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=6.7458e+05 wire_length_um=2.4199e+06 power_mw=37.961
            period_ns=8.6088 setup_slack_ns=0.8026 hold ...
   SIGNOFF PASS kasane_rpu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The main figures of R2 against S9 and R1 are listed below. Every one lies
within the record's 2 % of R1.

======================  ===========  ===========  ===========
Figure                  S9           R1           R2
======================  ===========  ===========  ===========
Setup slack, slow aged  +0.749 ns    +0.809 ns    +0.803 ns
Hold slack, fast aged   +0.061 ns    +0.025 ns    +0.019 ns
Hold slack, fast fresh  +0.064 ns    +0.029 ns    +0.025 ns
Instances               37,807       37,664       38,013
Cell area (um2)         671,197      671,551      674,581
Wire length (um)        2,395,910    2,426,508    2,419,913
Power (mW)              37.98        37.96        37.96
IR drop, VDD            0.68 mV      0.79 mV      0.81 mV
Trunk nets              438          445          445
======================  ===========  ===========  ===========

Hold at the fast corner fell from S9 to R1 and R2 with the new clock tree
and repair of the narrowed constraints; it is the smallest margin of the
release.

5 Hand-off and Release Run R3
=============================

``make -j2 handoff`` in the clone of R2 failed both hand-off checks: the
SDC check on shift hold at the typical and fast corners, and the model
check on hold arcs at the reset ports of the func models (runs/views_v1.rst,
section 5). Commit 09c68b5 writes each mode's SDC per corner, and commit
9c2081a names only the reset ports in their hold exception. A layout made
with 9c2081a in a reused build folder was bit-identical to that of R2, and
its hand-off set (run V2) passed both checks against the report of R2.

Run R3 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone at
commit 9c2081a with an empty build folder and 8 threads. The layout took
3 minutes and came out bit-identical to that of R2 (final.def sha256
c887b5c7): 2 trunk nets off their rule after routing, cleared by the first
reroute, and no slew ECO repair. The sign-off command took 15 minutes 28
seconds and ended with the same line as R2, and the own checks passed
(make exit 0). Every figure of its report equals that of R2, except the
run time of the RTL simulation. The reset hold exception covers 8
endpoints in each functional mode, as it did with its former end points.

.. code-block:: text

   SIGNOFF PASS kasane_rpu: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make -j2 handoff`` in the same clone then wrote the 51 files of the
hand-off set with the model and SDC checks passing, with the same tables
as V2, and ``make em-density`` passed (every peak within the kit's limit).

A release run of over 10,000 cells leaves the kit's extra DRC rules out:

.. code-block:: text

   note: the kit's extra rules were not run: this is a release of over 10,000 cells

The extra rules were therefore run apart, with
``signoff run signoff/kasane_rpu.toml --only drc`` without the release
bars, on a build of commit 9c2081a whose final DEF is that of R3 (sha256
c887b5c7) and whose GDS was streamed from it. All 862 rules of the deck ran
in 30 minutes 23 seconds with no marker:

.. code-block:: text

   deck ran 862 KLayout rules; markers in .../so_drc/drc
   PASS  drc          3 of 3 items passed, 1823 s

