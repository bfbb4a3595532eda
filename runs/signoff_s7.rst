.. ============================================================================
.. runs/signoff_s7.rst
.. Whole sign-off and own checks from make signoff
.. ============================================================================

===============================================
Run Record: make signoff on the ECO Layout (S7)
===============================================

1 Run
=====

Run S7 is ``make signoff`` at commit e43da5c. It rebuilt the slew ECO
rounds from the filled layout (the ECO lines equalled those of run E3),
streamed the GDS, ran the whole ``signoff run`` in all four modes at the
slow, typical and fast corners, and then the project's own clock, trunk,
floorplan, scan shift and four-state reset checks. The sign-off command
passed. The own trunk check failed, so make signoff failed and the block
is not signed off.

2 Sign-off command
==================

The lines below are from the command's report.

.. code-block:: text

   PASS  electrical   37 of 37 items passed, 119 s
   PASS  slack        78 of 78 items passed, 124 s
   PASS  clocks       32 of 32 items passed, 242 s
   PASS  routing      6 of 6 items passed, 458 s
   PASS  lvs          11 of 11 items passed, 808 s
   PASS  ir           2 of 2 items passed, 1028 s
   PASS  mutants      2 of 2 items passed, 1046 s
   PASS  drc          3 of 3 items passed, 2139 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kasane_rpu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its main figures are listed below.

=============================================  =================
Figure                                         Run S7
=============================================  =================
Setup slack, worst mode and corner             +0.859 ns
Hold slack, worst mode and corner              +0.022 ns
Worst data slew, slow corner                   0.713 ns
Clock skew (sign-off's figure)                 0.223 ns
Clock latency                                  1.596 ns
Power, workload run                            37.6 mW
Static IR drop, VDD                            1.32 mV (0.12 %)
Placed cells                                   37,776
Standard-cell area                             668,187 um2
DRC and router violations                      0 and 0
=============================================  =================

3 Own checks
============

The floorplan, scan shift and four-state reset checks passed, and so did
skew, insertion delay and slew of every clock at every corner and mode.
The trunk check failed on its layers and width items.

.. code-block:: text

   check skew         PASS  func_aged slow pix_clk: 0.418 ns over 5531 sinks against 0.60 ns
   check insertion    PASS  func_aged slow pix_clk: 1.764 ns against 3.00 ns
   check slew         PASS  func_aged slow pix_clk: worst 0.235 ns over 9338 pins against 0.45 ns
   check rule         PASS  CLOCK_TRUNK at 2 times the width on Metal5 TopMetal1
   check layers       FAIL  trunk wire in um by layer: TopMetal1 36496, Metal5 62894, Metal4 3341,
                            Metal3 423, Metal2 301; stretches off Metal5 TopMetal1 over 10.0 um: 70
   check width        FAIL  stretches on Metal5 TopMetal1 without the rule over 10.0 um: 35
   scan: PASS, 8 chains
   reset_x: PASS

The ECO rerouted nets near the trunk, and the count of single-width
stretches on the trunk layers rose from 29 (run S5) to 35.
