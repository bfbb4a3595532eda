.. ============================================================================
.. runs/fix_change.rst
.. Tracker fixes held at the port, release 2.1
.. ============================================================================

=====================================================================
Run Record: Release 2.1, Tracker Fixes Held at the Port (Q1 to R11)
=====================================================================

1 Fault and Repair
==================

Releases 1.0 to 2.0 discard a FIX packet that ends its alignment while an
earlier FIX is in the fusion's arithmetic and another waits. Three FIX
packets back to back, each interpolated between the two oldest history
entries, lose the third: its last beat comes 11.6 pix_clk cycles after
the one before, and the first FIX is in work for 62 cycles or more. The
testbench additions of release 2.1 show it on the release 2.0 RTL, and
pass on the release 2.1 RTL, as listed below (Verilator, the sign-off's
bench build, seeds as named).

==========================  ========  ================================  ==============
Run                         Seed      Release 2.0 RTL                   Release 2.1 RTL
==========================  ========  ================================  ==============
+test=fusion (three         1, 2, 3   11,499, 10,436 and 12,446         0 mismatches
bursts of three)                      mismatching pixels, BENCH FAIL
+test=fix_burst             1         21,248 mismatching pixels, BENCH  0 mismatches
                                      FAIL, from the first burst of
                                      eight on
==========================  ========  ================================  ==============

The repair holds the last beat of a FIX packet at the sensor-link port
until the FIX before it has left the waiting place (Kasane-RPU Design
Specification, section 20). The release 2.0 RTL with the repair passed
the locked testbench and its release 1.4 additions unchanged before the
new runs were written (bench of 12 runs, 60 s).

2 Synthesis and Constraints
===========================

The first synthesis of the release 2.1 RTL with the base block's mode
file timed the new toggle into its sns_clk synchronizer as a synchronous
path: by its own estimate of the layout, the synthesis missed the 20 ns
clock by 1.07 ns, and its latest path ran from
u_sensor_link.fix_freed to u_sensor_link.u_freed_sync.stage[0] (the
synthesis log excerpt is kept with the tool's notes in tools/).

The crossing gets the bound of 8.0 ns and the hold false path of the other
crossings in constraints/release_2_1/fix_credit.sdc, read by the four mode
files of the release after the base block's, so that no earlier release
reads a constraint that matches nothing. Synthesis then met the 8.61 ns
clock by its estimate with 0.19 ns to spare: 28,355 cells against 28,096
for the release 1.4 RTL, 5,910 registers against 5,893.

3 Layouts Q1 and Q2
===================

Both layouts ran the release 2.0 stages on 8 threads with the new
netlist, in about 12 minutes each from synthesis to GDS.

=====  ===================================  ==========  ==============  ========  =========
Run    Pins                                 Edges over  Router          ECO       Frozen
                                            capacity    violations      rounds    pins
=====  ===================================  ==========  ==============  ========  =========
Q1     placer's slots in the release 1.4    3,682       0               2         FAIL, 120
       order                                                                      changes
Q2     release 2.0 places (1a_pins)         3,593       0               2         PASS
=====  ===================================  ==========  ==============  ========  =========

The pin placer chooses its slots from the netlist, so Q1 kept the order
of every edge but moved 120 pins, which the sign-off's frozen check
failed against the release 2.0 layout. A drop-in for the release 2.0 slot
needs the same abstract pins, so Q2 places every signal pin at its
release 2.0 place, read from that layout (make fix-final). The release
2.0 rebuild in the same working build counted 2,158 edges over capacity
at global route; both routed to 0 violations. The picture of Q2 is
runs/routed_release_2_1.png.

4 Sign-offs S23 and S24
=======================

S23 ran the whole sign-off on Q2 with the locked testbench and the
release 1.4 additions alone, before the release 2.1 runs existed. It
failed two checks:

::

   FAIL  mutants      1 of 2 items passed, 1118 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
         note: survivor 6 (all): rpu_sensor_link.sv:103: u_sensor_link.sns_accept inverted
         note: survivor 101 (control): rpu_sensor_link.sv:100: u_sensor_link.fix_end_next stuck at 0
   ERROR record       0 of 1 items passed, 0 s

The draw of the new RTL put two mutants on the flow control, which no
run without a burst can see, and the record had no row for the release.
S24 ran on the same layout with eco_fix/tb.patch and --record: SIGNOFF
PASS, 30 checks, the full draw at 26 of 30 (86.7 %) and the control draw
at 20 of 20. Its figures against those of release 2.0 (run S22) are
listed below.

==============================  ================  ================
Figure                          Release 2.0 (S22) Release 2.1 (S24)
==============================  ================  ================
Setup slack, func_aged slow     +0.631 ns         +0.431 ns
Hold slack, fast, aged / fresh  +0.071 / +0.076   +0.065 / +0.078
Worst data transition           0.720 ns          0.744 ns
Cells in the final layout       40,169            40,694
Synthesized cells               28,086            28,345
Power, workload run             21.13 mW          21.36 mW
Static IR drop                  1.38 mV           1.02 mV
DRC markers (862 rules)         0                 0
==============================  ================  ================

The survivors of the full draw are the three of the earlier releases and
one new one, u_pose_fusion.work_span[17] stuck at 0. The span of an
interpolation is the distance in ticks between two history entries, and
bit 17 needs entries 2^17 ticks apart, about 134 million cycles without
four IMU packets, beyond the bench's run time.

5 Hand Mutants of the Flow Control
==================================

Ten hand mutants of the new logic (tests/mutants/fix) ran through every
run of the bench, four side by side (make fix-mutants). With the first
testbench additions (commit e3aafb9, in run R11) 7 of 10 were caught. The
three survivors got tests in the run fix_burst (commit 52467da): a FIX
packet whose end beat lacks sns_tlast followed by a good FIX, and a
sensor reset while one FIX is in work and the next waits, followed by a
burst. Run U3 (the working build at 52467da) caught 9 of 10, each by the
run +test=fusion,fix_burst, or by many runs where the credit is lost at
the first FIX:

==========================  ===============================================
Mutant                      First failure at 52467da
==========================  ===============================================
hold_never                  pixel mismatch after a burst
header_length_3             pixel mismatch after a burst
count_short                 pixel mismatch after a burst
fifo_write_ungated          FIX beat held 436,720 ns
drop_not_released           FIX beat held 22,060 ns (workload run)
flight_never_set            FIX beat held 21,720 ns (workload run)
clear_ignored               FIX beat held 43,960 ns after a sensor reset
clear_sets_zero             FIX beat held 43,080 ns after a sensor reset
skip_not_returned           FIX beat held for more than 32 sns_clk cycles
tracker_starts_at_header    survived all 12 runs (listed miss)
==========================  ===============================================

The framing state reset to a header changes only a packet that the
parser discards after a reset, and shows only as the hold of that
packet's fifth beat while a FIX taken before the reset is owed, which no
run sets up. It stands in tests/mutants/fix_open, make fix-mutants-open
fails on it, and make fix-mutants-fault uses it as the surviving mutant
that the target must fail on. Four planted faults of the held-beat checks
(tests/cases/fix_*.patch: the release seen 40 cycles late, a hold on an
IMU beat, a hold on FIX packets 1 us apart, a FIX taken late) each fail
the run fix_burst.

6 Release Run R11
=================

R11 ran `make signoff FIX_SIGNOFF_FLAGS=--release` in a fresh clone of
a915b41 beside the lock, with an empty build folder, on one machine beside
a whole make handoff of release 2.1 in the working build. It held
releases 1.0 to 2.0 to the final DEFs of their release runs, built
release 2.1 to the final DEF of Q2 (SHA-256 9b658dda...), and gave:

::

   check compact_def PASS  build/kasane_rpu_compact/final.def is the layout of release 2.0 (sha256 29f3de9f...)
   SIGNOFF PASS kasane_rpu_fix: 31 passed; not applicable: rebuilt, levels, faults
   fix mutants: 7 of 10 caught
   power mutants: 6 of 6 caught
   power-open-power: 39.02 mW with the gate forced open, goal 27.0 mW
   r11: make signoff exit 2 after 4931 s

Every own check of the layout and every function check of the release
1.4 RTL passed. The one failing item was make fix-mutants, with the three
survivors of section 5, which commit 52467da answers. The function checks
of the sign-off were run again at 52467da (run S25) on the same layout.

7 Not Checked
=============

The window in which a FIX reads the active K around a copying frame
start (24 to 136 cycles) is derived from the RTL's schedule and not
simulated. make signoff-all and a whole make handoff of all seven
releases were not run; the release 2.1 hand-off set was built in the
working build after that of release 2.0. The chip-level trial of the
release 2.1 abstract used the same two-copy top as runs A1 and A4.
