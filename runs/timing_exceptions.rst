.. ============================================================================
.. runs/timing_exceptions.rst
.. Timing exception coverage narrowed in the shift modes
.. ============================================================================

===================================================
Run Record: Timing Exception Coverage (X1 to X3)
===================================================

1 Cause
=======

Sign-off run S9 recorded 28,044 excepted endpoints against 71,280 timed
ones. The sign-off timing audit of the main build at commit d9c83bb gives
the count of each exception command at the slow corner. Two groups covered
far more than their reasons need, both in the shift modes.

.. code-block:: text

   shift_aged  covers  set_max_delay  exceptions.sdc:43  5807
   shift_aged  covers  set_max_delay  exceptions.sdc:60  807
   shift_aged  covers  set_max_delay  exceptions.sdc:62  13
   func_aged   covers  set_max_delay  exceptions.sdc:43  12

The reset bound (line 43) applied in every mode. In shift, test_mode passes
both reset ports to every reset pin, so the bound reached all 5,807 of
them. In the functional modes 8 of its 12 endpoints were the reset
synchronizers' flip-flops and 4 were bypass mux inputs that test_mode = 0
blocks. The bounds on the functional ports in shift (lines 60 and 62)
cover 796 D pins that scan_en deselects, 11 clock-gate enables and the 13
outputs.

2 Fix
=====

Run X1 first timed the reset ports and the functional ports in shift
against the shift clocks, with input and output delays in place of the
bounds. It left 1,524 excepted endpoints, but the sdc check failed in both
shift modes, because the specification's port limits give no budget in
shift for those ports.

.. code-block:: text

   fail input_delay/shift_aged: fs_tdata[0], fs_tdata[10], fs_tdata[11] and 64 more: no [[timing.port]]
        gives input_ns (the SDC has [0, 3.9] ns against the mean clock arrival at slow_1p08V_125C);
        pix_rst_n, sns_rst_n, sns_tdata[0] and 33 more: no [[timing.port]] gives input_ns ...

Commit fd9b66d keeps the functional-port bounds in shift and changes the
resets instead. Both resets must stay high during shift, or the test_mode
bypass clears the chains that they reach, so the shift modes hold them high
by case analysis, as the scan shift testbench does. The reset bound applies
in the functional modes only and ends at the synchronizers' flip-flops. The
crossing list loses its shift-mode reset entry. Run X2 is sign-off's timing
and crossing checks with these constraints on the main build's layout, and
run X3 the same checks on a layout made with them. For X3 make final ran
synthesis and the floorplan again with unchanged results, so placement was
kept and the flow ran again from the clock tree.

3 Results
=========

The endpoints of each group in each mode are listed below, before the fix
and in runs X2 and X3, which count the same. The aged and fresh modes of a
kind have equal counts.

===================================  ==========  ==========  ==========  ==========
Group                                func        func        shift       shift
                                     before      after       before      after
===================================  ==========  ==========  ==========  ==========
Gray write pointer                   4           4           4           4
Gray read pointer                    4           4           4           4
FIFO words                           169         169         169         169
sns_up into the clear synchronizer   1           1           1           1
Reset ports                          12          8           5,807       0
Scan ports, inputs and outputs       9, 8        9, 8        none        none
Functional ports, inputs, outputs    none        none        807, 13     807, 13
===================================  ==========  ==========  ==========  ==========

The sign-off figures are listed below. The excepted endpoints count each
bound and its hold false path separately over the four modes. The main
build's figures are summed from its audit files in the same way, because
its report was not yet written when this record was made.

=====================  ===========  ======  ======  ======
Figure                 Main build   X1      X2      X3
=====================  ===========  ======  ======  ======
excepted_endpoints     28,048       1,524   4,804   4,804
timed_endpoints        71,282       71,274  59,660  59,660
exceptions             18           18      19      19
=====================  ===========  ======  ======  ======

The 5,807 reset pins no longer count as timed in shift, because the ports
are constant there. Every one of them is still timed in the functional
modes from its reset synchronizer.

The worst slack of each mode is listed below, setup at the slow corner and
hold at the fast corner. The main build is timed with its own constraints.

============  ==========  ==========  ==========  ==========  ==========  ==========
Mode          Setup,      Setup, X2   Setup, X3   Hold,       Hold, X2    Hold, X3
              main (ns)   (ns)        (ns)        main (ns)   (ns)        (ns)
============  ==========  ==========  ==========  ==========  ==========  ==========
func_aged     +0.697      +0.697      +0.699      +0.044      +0.044      +0.037
func_fresh    +1.127      +1.127      +1.130      +0.049      +0.049      +0.041
shift_aged    +2.030      +4.294      +4.302      +0.066      +0.066      +0.074
shift_fresh   +2.382      +4.459      +4.492      +0.076      +0.076      +0.080
============  ==========  ==========  ==========  ==========  ==========  ==========

The bounded reset paths were the worst setup paths in shift, so shift setup
slack rose once they were gone. After the repair at global routing the
flow gave 37,249 instances and 667,354 um2 of standard cells for X3,
against 37,292 and 668,033 um2 in the main build. The func_aged hold slack
of X3 is 7 ps lower than the main build's, from its own clock tree and
repair. In runs X2 and X3 the
checks corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions and crossings passed. X3 was run with --record and renewed the
timing figures in runs/signoff.csv. On the X3 layout make views and its
check passed, and the shift timing models have no arcs at the resets. The
early sign-off run that CI makes on the placed layout passed too, with
4,800 excepted endpoints at ideal clocks.

4 Not Checked
=============

Routing, antennas, DRC, LVS, power, IR drop, gate-level simulation and the
project's own checks were not run on the X3 layout. No mode times a reset
pulse through the test_mode bypass, as a capture cycle would give it. The
four crossing groups still apply in shift, where their paths end on
deselected D pins. Gray coding of the FIFO pointers was neither asserted in
a testbench nor proved when these runs were made; a later proof (make
check-fifo-gray, tests/formal/fifo_gray.sv) shows each pointer to be the
Gray code of its count, changing at most one bit at an edge of its own
clock outside its reset and the read side's clear.
