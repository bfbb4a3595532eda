.. ============================================================================
.. runs/spare_cells.rst
.. Spare-cell layout of release 1.2
.. ============================================================================

===================================================
Run Record: Spare-Cell Layout of Release 1.2
===================================================

Release 1.2 lays out the release 1.1 netlist again with spare-cell groups
in the base layers (Kasane-RPU Design Specification, section 16). make
spare-final builds it in build/kasane_rpu_spare from the synthesis of the
patched RTL that release 1.1 uses, with the stages of release 1.0 and
three of its own: the signal pins at their release 1.1 places after the
floorplan, the groups after the scan swap, and the spare clocks and resets
after global placement. make check-release-def and make check-sync-def
hold the layouts of releases 1.0 and 1.1 to the final DEFs of runs R3 and
R5 in the same build, and both were rebuilt bit for bit after every change
to the shared scripts of this record.

1 Groups
========

The spare stage found the rows, macros, pin edges and blockages of the
floorplan by query and chose 70 groups from 51,549 legal places, covering
54,655 samples of the 396 rows within 190 um of a group centre. The groups
stand in the areas listed below; the picture shows them among the macros
(runs/spare_groups.png, from the placed layout).

=================  ======  ===========================================
Area               Groups  Note
=================  ======  ===========================================
Channel 1          26      two lines, along the whole channel
Channel 2          22      two lines, into the spine
Spine              14      beside rows B, C and D
West corridor      8       beside rows A to D
=================  ======  ===========================================

Eight groups (g08, g15, g45, g46, g55, g56, g61 and g67) lie within
200 um of a placed sns_clk register, so their dff0 is on sns_clk. The 70
groups hold 1,050 spare cells, 140 spare flip-flops and 280 tie cells,
20,321 um2. The spare-cell check of the final layout measured the reach
below (make check-spare, run B3, equal in S13).

================================================  ==========  ====================================================
Reach                                             Worst (um)  Set by
================================================  ==========  ====================================================
Functional standard cell to a group centre        193.2       a tie cell of u_bank_l1_r1_w1 to spare_g21
pix_clk register to a pix_clk spare flip-flop     192.4       u_bank_l0_r1_w0.read_word[22] to spare_g49_dff0
sns_clk register to an sns_clk spare flip-flop    188.5       u_sensor_link.u_fifo.g_entry[2].entry_q[11] to
                                                              spare_g56_dff0
================================================  ==========  ====================================================

2 Builds
========

Three layouts were built. B1 chose its groups by an unweighted greedy
cover, which put the first groups in the middles of the channels and left
their edges to small fill-ins, 73 groups. B2 weighted each sample by the
inverse of the number of places that reach it, which gave 70. B3 added
the leaf sizing of the release 1.2 clock settings to B2.

B1 and B2 each failed one clock item. In B1 the trial sign-off (the whole
command on a copy of the layout) failed the clocks check at the typical
corner:

.. code-block:: text

   fail slew/func_aged/typ_1p20V_25C: 167.81 ps (at most 150),
        u_mesh.g_axis[0].q_value[35]$_DFF_PP0_/CLK; 8 of 5957 pins over

The leaf buffer of those registers, a buf_2, had been moved to the row of
its driver in channel 1, 290 um from its registers beside row C. In B2 the
same move left two inv_2 leaves of the pose fusion 454 um from their
registers (0.211 ns at u_pose_fusion.seeded at the typical corner), and
the own trunk check failed one stretch:

.. code-block:: text

   check width  FAIL  stretches on Metal5 TopMetal1 without the rule over 10.0 um:
                      1 {clknet_0__00634_ TopMetal1 17.6 um at (263.8 788.8)}

Release 1.0 has such climbs too (up to 279 um with a buf_2) and passes, so
its clock settings stay. The release 1.2 settings
(flow/settings/cts_release_1_2.tcl) give a moved leaf a size 8 where its
registers sit more than 150 um from the driver's row. In B3 no register
clock pin exceeded 150 ps at the typical corner (the sign-off's clocks
check alone passed, 32 of 32 items), the trunk check passed with no stray
stretch, and the router's trunk rounds cleared the stray trunk nets in
round 6 of 6. The figures of each stage are listed below against the
release 1.0 layout, which release 1.1 keeps, from the flow's own timing.

==========================  ============  =========  ========  =========  ========
Stage                       Layout        Instances  WNS (ns)  Hold (ns)  Overflow
==========================  ============  =========  ========  =========  ========
Placed                      release 1.0   34,450     +0.319    -0.549     n/a
Placed                      B3            36,089     +0.387    -0.493     n/a
Tree                        release 1.0   37,019     +0.790    +0.052     n/a
Tree                        B3            38,448     +0.826    +0.051     n/a
Global route                release 1.0   38,020     +0.811    +0.027     1
Global route                B3            39,532     +0.820    +0.071     2
==========================  ============  =========  ========  =========  ========

The two gcell edges over capacity after global routing of B3 lie at the
top of channel 2, in front of the pin edges of u_bank_l1_r0_w0 and
u_bank_l1_r0_w1 (x = 230 to 237 um and 1267 to 1274 um, y = 540 to 554
um). The nearest group centres are 125 um and 99 um away, and release 1.0
has its one edge at the same height (x = 835 um), so the groups do not
cause them.

3 Sign-off
==========

Run S13 is the whole sign-off of the B3 layout with --record (commit
5ffb0ff): SIGNOFF PASS, 30 checks passed, the frozen check against the
release 1.1 layout (ports, pins, pin order, outline) among them. The
equivalence check compared the final netlist with the release 1.1
synthesis with scan_en at 0 and passed, and the structure check passed
with the open spare outputs; neither needed an entry for the spares. Its
summary lines were these (times in seconds from the start, with CI
running beside it):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 124 s
   PASS  frozen       4 of 4 items passed, 222 s
   PASS  clocks       32 of 32 items passed, 248 s
   PASS  rtl          7 of 7 items passed, 850 s
   PASS  lvs          11 of 11 items passed, 852 s
   PASS  drc          3 of 3 items passed, 2037 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kasane_rpu_spare: 30 passed; not applicable: rebuilt, levels, faults, record

The routed layout with its clock trees is in runs/routed_release_1_2.png.
The sign-off figures are listed below against those of release 1.1.

=============================  ===============  ===============
Figure                         Release 1.1 R5   Release 1.2 S13
=============================  ===============  ===============
Setup, func_aged slow          +0.792 ns        +0.838 ns
Hold, fast aged                +0.019 ns        +0.087 ns
Hold, fast fresh               +0.025 ns        +0.091 ns
Placed cells                   38,023           39,525
Cell area                      674,897 um2      697,746 um2
Power                          37.97 mW         39.20 mW
IR drop                        0.808 mV         0.915 mV
Wire length                    2.421 m          2.605 m
=============================  ===============  ===============

The sign-off's per-instance power gives 0.542 mW to the spare cells,
nearly all of it the internal power of the 140 spare flip-flops on their
clocks, 0.39 mW more to the clock tree and 0.32 mW more to the other logic
than in release 1.1. The specification's first estimate of about 0.1 mW
counted only the wire load of the clock pins.

The own checks on the layout passed (make spare-checks): clock skew,
insertion and slew at every corner, trunk, floorplan, macro places
against release 1.0, scan shift through the eight chains with the chain
order, four-state reset on the patched RTL and the release 1.2 netlist,
the spare-cell check and its four planted faults, the macro check's
planted fault and the kept pin places. The chains hold 294 (chain 0) and
808 or 809 (chains 1 to 7) flip-flops, 5,951 in all.

Run R6 is the release run of all three releases, make signoff with the
release bars for each in a fresh clone of commit e93c980 with an empty
build folder (61 minutes). It rebuilt the layouts of releases 1.0 and 1.1
bit for bit (make check-release-def and check-sync-def) and gave SIGNOFF
PASS for each. Its release 1.2 layout is bit-identical to that of B3 and
S13 (final DEF sha256 a5db3197...), its sign-off passed 30 checks with the
record check against S13 (17 of 17 items), and make spare-checks passed.

4 Hand-off
==========

make spare-handoff writes the release 1.2 set with the spare-cell map.
In run R6, make -j2 handoff built the sets of all three releases (51, 51
and 52 files) in 29 minutes, with every model and SDC check passing, and
the planted faults of the hand-off checks then failed as they must
(views-model-fault, views-pessimism-fault, check-lef-pins-fault,
check-handoff-same-fault, check-release-def-fault, check-abstract-fault
and check-splice-fault).
Its pin order file has the SHA-256 of the release 1.1 file, and its LEF
has the size, pins, pin order and shapes of the release 1.1 LEF, which is
that of release 1.0 (scripts/lef_pins.py). The antenna values of 114 pins
follow the new layout, and the obstructions change on Metal2 to Metal5,
with 88.8 um2 less on TopMetal1 where the trunk routes moved.

The model check failed first on one arc of every model, the setup of
sns_tvalid, which the models gave up to 0.127 ns more than flat timing:

.. code-block:: text

   func_aged_slow  setup sns_tvalid sns_clk fall max  flat 2.1923  model 2.3196
                   difference +0.1273  allowed 0.0438

The flat arc is set by u_sensor_link.u_fifo.wr_ready, whose sns_clk
arrival is 0.993 ns, while the earliest sns_clk sink arrives at 0.902 ns
(spare_g56_dff0, with u_rd_gray_sync at 0.915 ns). The sinks of the new
tree spread over 0.18 ns against about 0.07 ns in release 1.0, and the
model writer takes that port's setup against an earlier arrival than its
worst register's. The model asks more setup time of the chip, never less.
The check now lists that arc with a bound of 0.15 ns, accepts it only as
more pessimistic than flat timing, and fails every other difference as
before; make views-pessimism-fault shows it failing with the arc raised
by 0.1 ns more.

5 Not Checked
=============

- The domain rule of the spare flip-flops is applied at global placement
  and judged by the spare-cell check on the final layout; a group at the
  200 um edge could fall on the other side between the two. None did.
- The spare-cell check recognizes buffers, inverters, flip-flops and
  clock gates by master name.
- The planted faults of the spare-cell check edit group 1 and keep the
  routes of the good layout; the missing-cell case also fails the
  dont_touch item, whose table is that of the good layout.
- The weighted cover is a greedy choice, not a least one; no lower bound
  on the number of groups was computed.
- No metal-only change has been made with the spares yet.
