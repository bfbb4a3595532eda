.. ============================================================================
.. runs/routed_signoff.rst
.. Clock trees, routing and whole sign-off runs
.. ============================================================================

====================================================
Run Record: Clock Trees, Routing and Sign-Off
====================================================

1 Clock trees
=============

A first tree was built as planned, with placed trunk buffers up the spine
and along the channels and the tree builder working below their taps. The
branches below the taps and the gated branches were not balanced against
each other, which gave 1.96 ns of skew, and hold repair against that skew
broke reset recovery by 6.5 ns. The tree is now the builder's own, from a
buf_16 at each clock pin, with clusters of 8 sinks, a skew bound of 0.30 ns
and a slew aim of 0.25 ns, and its nets from the root to the last buffer
level carry the double-width CLOCK_TRUNK rule. The project's clock check
gave these lines on the routed layout (run S5).

.. code-block:: text

   check skew         PASS  func_aged slow pix_clk: 0.417 ns over 5531 sinks against 0.60 ns
   check insertion    PASS  func_aged slow pix_clk: 1.762 ns against 3.00 ns
   check slew         PASS  func_aged slow pix_clk: worst 0.235 ns over 9337 pins against 0.45 ns
   check rule         PASS  CLOCK_TRUNK at 2 times the width on Metal5 TopMetal1
   check layers       FAIL  trunk wire in um by layer: TopMetal1 36413, Metal5 62624, Metal4 3289,
                            Metal3 426, Metal2 309; stretches off Metal5 TopMetal1 over 10.0 um: 70
   check width        FAIL  stretches on Metal5 TopMetal1 without the rule over 10.0 um: 29

The global router found no gcell with room for the double-width TopMetal1
wire and moved trunk wire to Metal4. The trunk nets are now routed globally
without the rule and take it back before detailed routing, and a hook holds
them to Metal5 and TopMetal1 in detailed routing. That cut the trunk wire
on Metal4 from 11.7 mm to 3.3 mm, which the check still reports, and the
router tapers 29 stretches to single width.

2 Slew across the macro rows
============================

The first whole run (S2) found 91 data pins over the 0.8 ns slew limit.
Nets between the two channels cross macro rows B and C, where no buffer
can stand, and the platform's wire values took 2 ohm per via where the
kit and the sign-off take 20. The flow now uses 20 ohm, leaves TopMetal1
over the macros at full capacity so that these nets do not detour, repairs
slew inside incremental global routing with a 40 % margin, and puts a
buf_8 at the driver of each net estimated over 0.6 ns. The misses fell as
listed below.

======  =================  ===========================================
Run     Slew misses        Worst, and other failures
======  =================  ===========================================
S2      91 pins            1.11 ns; port buffers, clock slew at typical
S3      35 pins            port buffers on the two reset ports
S4      14 pins            1.041 ns, scan_en nets crossing the rows
S5      23 pins            0.937 ns at rebuffer3767/A
======  =================  ===========================================

The misses left in run S5 are pose-fusion and repair nets that placement
splits across rows B and C, and scan-enable nets. Their cause is in global
placement, which was not changed in these runs.

3 Sign-off run S5
=================

Run S5 read the layout of commit 7013c2e in all four modes at the slow,
typical and fast corners. It passed 28 checks, and failed electrical and
record, as the lines below show.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    6 of 6 items passed, 21 s
   PASS  antenna      1 of 1 items passed, 48 s
   PASS  placement    3 of 3 items passed, 57 s
   PASS  grid         7 of 7 items passed, 60 s
   PASS  crossings    8 of 8 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  parasitics   3 of 3 items passed, 192 s
   FAIL  electrical   33 of 37 items passed, 195 s
           fail slew/func_aged/slow_1p08V_125C: 23 pins over; worst rebuffer3767/A 0.9366 ns (at most 0.8), rebuffer4627/A 0.9128 ns (at most 0.8)
   PASS  corners      18 of 18 items passed, 195 s
   PASS  slack        78 of 78 items passed, 196 s
   PASS  bench        16 of 16 items passed, 242 s
   PASS  macros       11 of 11 items passed, 262 s
   PASS  coverage     3 of 3 items passed, 273 s
   PASS  routing      6 of 6 items passed, 277 s
   PASS  clocks       32 of 32 items passed, 369 s
   PASS  exceptions   3 of 3 items passed, 369 s
   PASS  sdc          43 of 43 items passed, 370 s
   PASS  constrained  33 of 33 items passed, 370 s
   PASS  lvs          11 of 11 items passed, 513 s
   PASS  power        4 of 4 items passed, 931 s
   PASS  rtl          7 of 7 items passed, 1197 s
   PASS  gatesim      24 of 24 items passed, 1279 s
   PASS  ir           2 of 2 items passed, 1310 s
   PASS  mutants      2 of 2 items passed, 1473 s
   PASS  drc          3 of 3 items passed, 2281 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kasane_rpu: run once with --record, and commit it
   SIGNOFF FAIL kasane_rpu (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels, faults


Its main figures are listed below.

=============================================  =================
Figure                                         Run S5
=============================================  =================
Setup slack, worst mode and corner             +0.867 ns
Hold slack, worst mode and corner              +0.022 ns
Clock skew (sign-off's figure)                 0.227 ns
Clock latency                                  1.596 ns
Power, workload run                            37.6 mW
Static IR drop                                 1.31 mV (0.12 %)
Placed cells                                   37,767
DRC and router violations                      0 and 0
=============================================  =================

The record check needs runs/signoff.csv, which a whole run writes with
--record. No run has been recorded, because none was clean yet.

4 Not checked
=============

The IR figure rests on the feed points at the chip's TopMetal2 crossings
stated in the integration notes, 248 for VDD and 220 for VSS. The SRAM
macros are black boxes in LVS. The planted bad input of the clock slew
check ends in an error instead of the slew item.
