.. ============================================================================
.. runs/placement_depth.rst
.. Pose-history depth, outline and placed timing
.. ============================================================================

=====================================================
Run Record: Pose-History Depth and Placed Timing
=====================================================

1 Depth from the instance count
===============================

The plan counts about 31,000 placed instances and allows a pose-history
depth of 4 to 16 entries. The first full synthesis with the project's
script, at DEPTH 8, gave 29,538 cells, and the placed design (run P1) held
36,742 instances. Placement adds about 3,300 buffers for slew, fanout and
timing, and splits the ten tie cells of synthesis into 1,880, one for each
tied SRAM pin. Each history entry costs about 440 cells, so the trial
syntheses at the three depths below were compared.

=====  ==================  ===================  ==================
DEPTH  Synthesized cells   Placed instances     Source
=====  ==================  ===================  ==================
4      27,826              34,615               run P2 
8      29,538              36,742               run P1
16     33,537 (trial)      not placed           trial synthesis
=====  ==================  ===================  ==================

The DEPTH 16 figure comes from a trial synthesis with the hierarchy kept,
which counts about 0.3 % below the project's flat synthesis. DEPTH 4 comes
nearest the plan and is set. The design is still 3,615 instances (12 %)
above 31,000 at the lower bound of DEPTH. Nothing was added or removed to
move the count. With DEPTH 4 the history covers 8 ms of tracker latency.

2 Outline
=========

The outline was derived again from the DEPTH 4 netlist and frozen in the
flow's outline settings. The flow printed the arithmetic below.

.. code-block:: text

   standard cells           497995.00 um2
   macros                  1360259.05 um2
   core at 52 %           3573565.48 um2 = (497995.00 + 1360259.05) / 0.52
   height at 1.6:1            1494.48 um  = sqrt(3573565.48 / 1.6)
   rows                           396     = ceil(1494.48 / 3.78)
   core height                1496.88 um
   sites                         4990     = round(1.6 x 1496.88 / 0.48)
   core width                 2395.20 um
   starting utilization         51.83 %
   keep-out side               299.38 um  = 0.20 x 1496.88

3 Placed timing
===============

Run P2 meets the trial target (WNS no worse than -0.43 ns) by a wide
margin. The placed report gave these lines.

.. code-block:: text

   timing: check_setup clean
   timing: 34615 placed instances, 636640 um2 of standard cells
   timing: func_aged slow, placed: WNS 0.507 ns, TNS 0.000 ns, worst hold -0.548 ns

The worst setup endpoints are the FIX alignment registers of pose fusion,
fed by the age comparison of all history points in one cycle.

.. code-block:: text

   u_pose_fusion.wait_target_gap[23]/D    7.974    7.467    0.507 (MET)
   u_pose_fusion.wait_target_gap[71]/D    7.995    7.469    0.526 (MET)
   u_pose_fusion.wait_spread[71]/D        7.980    7.334    0.647 (MET)

In run P1 the worst path ran from the video timing's setup_y into the
line setup's pose difference registers (+0.222 ns). The reset tree is
built by repair as a buffer chain of about 6 ns from the pixel reset
synchronizer to the band-bank flops, inside the 8 ns bound with 2.0 ns to
spare. It will be rebuilt as a tree with the clock-tree stage.

4 SRAM read paths
=================

Every A_DOUT capture flop is placed in the two rows in front of its
macro's pins. In the first placement, before the flow held these flops
there, the farthest lay about 270 um from its pin. The paths from the
macros' clock pins to the capture flops have the slack below, with ideal
clocks, so the clock slew at A_CLK and the tree's skew still come off it.

.. code-block:: text

   u_bank_l0_r0_w0.u_sram.u_macro     slack   0.856 ns  farthest load   21.8 um
   u_bank_l1_r0_w0.u_sram.u_macro     slack   0.855 ns  farthest load   22.7 um
   u_mesh.u_sram_even.u_macro         slack   0.895 ns  farthest load   21.8 um

5 Scan
======

The stitch orders each chain by location. A sort fault in the first
version gave an average hop of 383 um; after the fix it is 19.6 um. The
chains hold 286 flops (sns_clk) and 788 to 789 flops (seven on pix_clk).

6 Not checked
=============

No clock tree, hold repair, routing or extraction has been done in these
runs, so the figures are placement estimates with ideal clocks.
