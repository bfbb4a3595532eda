.. ============================================================================
.. runs/clock_trunk.rst
.. Clock trunks on their layers and along the planned route
.. ============================================================================

==================================================
Run Record: Clock Trunks on the Planned Route (T1)
==================================================

1 Failure
=========

In runs S5 to S7 the pix_clk tree was the tree builder's own, from a buf_16
at the clock pin, and the trunk check failed on the routed layout.

.. code-block:: text

   check layers       FAIL  trunk wire in um by layer: TopMetal1 36413, Metal5 62624, Metal4 3289,
                            Metal3 426, Metal2 309; stretches off Metal5 TopMetal1 over 10.0 um: 70
   check width        FAIL  stretches on Metal5 TopMetal1 without the rule over 10.0 um: 29

2 Diagnosis
===========

The 70 stretches off the trunk layers were vertical runs of 10 to 31 um on
Metal4 near buffer pins, most of them in channel 1 between x = 1000 and
1700 um. The detailed router reported 185 trunk nets outside their layer
range, because it lets the way into a pin leave that range, and it wrote
1,134 um of wire on 60 nets at single width where it could not keep the
rule. Most of these stretches lay far from any pin. About half were
TopMetal1 crossings over rows B and C, and half lay in the same part of
channel 1.

The cause is room on TopMetal1. A double-width wire there takes three
tracks, and in that part of channel 1 trunk wire already covered 24 % of
TopMetal1. Twelve clock gates of pose fusion and the parser each feed 24 to
193 registers spread over about 700 x 330 um of channel 1, so their
subtrees overlap. The gated subtrees held 309 of the 438 trunk nets and
about 70 % of the trunk wire, and the nets into the leaf buffers held 73 %
of the vertical TopMetal1 trunk (29.3 of 39.9 mm).

3 Fix
=====

The tree now starts from the planned trunk (flow/clock_trunk.tcl). Each
clock's sinks are split at the back-to-back rows B and C. A buf_16 tap at
the mouth of each channel takes its half, and the channel 1 tap is fed by a
repeater east of the mesh macros, so that the trunk climbs the spine on
TopMetal1 and turns west along each channel on Metal5. The tree builder
builds and balances the tree below the taps. After the tree, the 1,563
leaf buffers are moved to the row of their driver (46 mm in all), so that
the last trunk level runs along a channel and the climb to the registers
falls on leaf nets, which keep the default rule. After detailed routing, a
hook takes up every trunk net still off the trunk layers or the rule,
with the trunk wire within 10 um of it, and routes them again ahead of all
other nets without timing, in up to six rounds. It reached none in round 4.

The attempts below did not clear the check. Each is given as stretches off
the trunk layers and stretches at single width, on the planned trunk
before the leaf buffers were moved.

====================================================  ===========  ============
Attempt                                               Off layers   Single width
====================================================  ===========  ============
Flow as it stood                                      77           19
Every trunk net taken up and routed first, no timing  12           102
Whole detailed route with trunk nets first            56           18
Only the failing nets routed again, 4 rounds          33 to 69 nets left
Router's spread off the track                         78           19
Leaf buffers moved, no further routing                3            5
Leaf buffers moved, then the rerouting hook           0            0
====================================================  ===========  ============

4 Result
========

Run T1 took the flow of commit 29a6432 from 6_placed to the filled layout,
three times with the same result, and ran the clock and trunk checks and
sign-off's slack and electrical checks on it.

=========================================  ================  ================
Figure                                     Run S5            Run T1
=========================================  ================  ================
Trunk stretches off Metal5 and TopMetal1   70                0
Trunk wire on Metal4                       3,289 um          283 um (pin access)
Trunk stretches at single width            29                0
Trunk wire on TopMetal1 and Metal5         36,413 and        13,352 and
                                           62,624 um         52,498 um
pix_clk skew, slow, typical, fast          0.417, 0.265,     0.483, 0.302,
                                           0.187 ns          0.188 ns
pix_clk insertion delay, slow              1.762 ns          1.717 ns
Clock slew, slow                           0.235 ns          0.242 ns
sns_clk skew, slow                         0.063 ns          0.082 ns
Setup and hold at global route             +0.671, +0.072    +0.810, +0.055
Sign-off setup and hold                    +0.867, +0.022    +0.844, +0.055
Data slew pins over 0.8 ns, before ECO     23                6
=========================================  ================  ================

The worst data slew before the ECO rose to 1.102 ns, on scan-enable pins
fed by a buf_2 net that crosses rows B and C with about 1.1 mm of Metal3.
The slew ECO rounds of the flow repair such nets, and the whole sign-off
run S8 reads the layout after them.

5 Whole runs
============

Run S8, make signoff at commit 71815c5, failed two items. The sign-off's
clock check found 5 register clock pins at up to 157 ps against the 150 ps
limit at the typical corner, and the own trunk check found 4 stretches at
single width.

.. code-block:: text

   FAIL  clocks       28 of 32 items passed, 250 s
           fail slew/func_aged/typ_1p20V_25C: 157.47 ps (at most 150), u_bank_l0_r1_w1.nibble_p2[2]$_DFF_PP0_/CLK; 5 of 5807 pins over
   check width        FAIL  stretches on Metal5 TopMetal1 without the rule over 10.0 um: 4

All 60 register clock pins over 140 ps at the typical corner were driven
by sg13g2_buf_1 or sg13g2_inv_1 leaf cells, whose nets had grown by the
climb when the leaves moved into line with their drivers. Each moved leaf
cell of size 1 is now upsized to size 2 (1,265 of the 1,563). The 4
narrow stretches came from the ECO rounds, whose reroutes had pushed
trunk wire aside, so each ECO round now lists the stray trunk nets and
routes them again with the same hook. In a run from 7_cts at commit
2c91988, the first ECO round left 3 such nets and the hook cleared them,
and the sign-off's clocks, slack and electrical checks passed, with the
worst setup slack at +0.749 ns and hold at +0.061 ns.

Run S9, make signoff with --record at commit 2c91988, rebuilt the layout
from 7_cts, and the ECO took four rounds. The sign-off command passed
every check, and the project's own clock, trunk, floorplan, scan shift
and four-state reset checks all passed, so make signoff ended with exit 0.

.. code-block:: text

   PASS  electrical   37 of 37 items passed, 105 s
   PASS  slack        78 of 78 items passed, 107 s
   PASS  clocks       32 of 32 items passed, 203 s
   PASS  drc          3 of 3 items passed, 1854 s
   SIGNOFF PASS kasane_rpu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check rule         PASS  CLOCK_TRUNK at 2 times the width on Metal5 TopMetal1
   check layers       PASS  trunk wire in um by layer: TopMetal1 13376, Metal5 52527, Metal4 316,
                            Metal3 347, Metal2 167; stretches off Metal5 TopMetal1 over 10.0 um: 0
   check width        PASS  stretches on Metal5 TopMetal1 without the rule over 10.0 um: 0
   check skew         PASS  func_aged slow pix_clk: 0.496 ns over 5531 sinks against 0.60 ns
   check insertion    PASS  func_aged slow pix_clk: 1.707 ns against 3.00 ns
   check slew         PASS  func_aged slow pix_clk: worst 0.234 ns over 9247 pins against 0.45 ns

The record item was not applicable because the run wrote runs/signoff.csv.
Run S10, a plain make signoff at commit a13f959, rebuilt nothing, read the
same layout and compared its figures with that record.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kasane_rpu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own scripts passed again in the same run, and make signoff ended with
exit 0.
The Metal4, Metal3 and Metal2 trunk wire left is the way into the buffer
pins, under 10 um a stretch.

6 Sensor-link input stage
=========================

The sns_clk trunk does not follow the plan. Placement puts the sensor
link's sns_clk cells at the east end of channel 1 (x = 1548 to 1809 um), not
at the west end of channel 2, so that trunk climbs the spine and runs west
along channel 1. Two placements with an exclusive region for the input
stage at the west end of channel 2 were tried on the flow of commit
29a6432. The region held the 286 sns_clk registers, the 8 clock gates in
front of the FIFO entries and the logic that feeds only them (334 cells,
18,826 um2), in a box of 188.6 x 200 um sized at half density, beside the
corridor and 15 um above row D.

======  ===============================  =========  ==============================================
Run     Region                           Placed     Where it ended
                                         WNS (ns)
======  ===============================  =========  ==============================================
N1      from the start of global         -0.63 to   the placer swapped the parser and the band fill
        placement                        -3.10      between the channels; ECO round 1 left 163
                                                    router violations over rows B and C
N2      second, incremental pass after   +0.610     routed and filled; sns_clk trunk west along
        the normal placement                        channel 2, sns_clk skew 0.201 ns; sign-off
                                                    failed electrical (1.428 ns on a repair buffer
                                                    left from the first pass) and the clock slew
                                                    at the typical corner (177 ps); the trunk check
                                                    failed on 5 leaf nets that repair buffers had
                                                    split from the trunk
======  ===============================  =========  ==============================================

A third variant of N2, with the first pass kept from resizing, placed at
+0.411 ns and stopped in ECO round 1 with 176 router violations. None of
these was taken into the flow, and the sns_clk trunk stays open in the
pending list with this record as its cause.

7 Left open
===========

Three gated subtrees have registers in both channels, so
1.18 mm of TopMetal1 trunk still crosses rows B and C (4.2 mm of TopMetal1
and 0.8 mm of Metal5 before). The skew margin at the slow corner fell from
0.183 to 0.117 ns, because the builder added a buf_4 between the root and
the channel 2 tap. The rerouting hook cleared the last stretch in round 4
of 6, so a different netlist may need more rounds.
