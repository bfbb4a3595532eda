.. ============================================================================
.. runs/views_v1.rst
.. Hand-off views and their checks
.. ============================================================================

===========================================
Run Record: Hand-off Views and Their Checks
===========================================

Runs V1 and V2 are listed here. V2 is the hand-off set of the release
layout (section 5).

Run V1 is ``make -j2 handoff SIGNOFF_REPORT=build/signoff_slack/report.json``
at commit b9f76df, from an empty views folder, on the final layout whose
DEF has the sha256 12e42c1b... The sign-off's figures came from
``signoff run signoff/kasane_rpu.toml --only slack --out build/signoff_slack``
on the same DEF. The run took 12 minutes at 4 threads a session, two
sessions at a time, and wrote the 43 files of the hand-off set. The set
was collected again at commit 5b36ba7, which changed a section title of
the views timing script, against the report of the main build's whole
sign-off run of the same DEF. Both checks printed the same tables.

1. Derates in the timing models
===============================

The first models written by the layout tool carried the aged derates in
their port setup and hold arcs, but not in their clock tree paths or
clock-to-output tables. The model check below found it. Each of those
tables is now scaled from the derated timing of the session that writes
the model: a clock tree table so that its zero-slew entry equals the
derated latency, a clock-to-output table by the ratio of the derated to
the plain arrival at its port. The clock pins also took the design's
0.8 ns data slew limit, and now take the grade's 0.45 ns clock limit
less the same allowance for the wire behind the pin. The table below
gives func_aged at the slow corner. Its Writer column is a model that the
layout tool wrote before the scaling, in a session set up as the views
session is (the same constraints, Liberty and slow SPEF), read by the
same probe as the model check.

=============================================  ==========  ==========  =========
Arc                                            Writer      V1 model    Flat
=============================================  ==========  ==========  =========
pix_clk insertion, late, rise                  1.6148 ns   1.7416 ns   1.7418 ns
pix_clk insertion, early, rise                 1.2564 ns   1.1936 ns   1.1934 ns
pix_clk to fs_tready, late, fall               3.3169 ns   3.6396 ns   3.6376 ns
pix_clk to px_data[0], late, rise              2.1834 ns   2.3814 ns   2.3812 ns
fs_tdata[0] setup to pix_clk, rise             0.1005 ns   0.1008 ns   0.1005 ns
pix_clk slew limit                             0.79597 ns  0.44597 ns  n/a
=============================================  ==========  ==========  =========

2. Model check
==============

Every port arc of each model is compared with flat timing of the hand-off
netlist and the corner's SPEF under the model's own constraints, in
OpenROAD. The model is read in an instance of its own, and both sides
give the same figures: setup and hold of each input per capture clock
and data edge, clock to output per edge from the arrivals at the port,
and each clock's earliest and latest insertion delay. An arc may differ
by 20 ps or 2 %, whichever is larger, and no arc may be on one side
only. The check printed the table below.

.. code-block:: text

   run                    arcs     setup      hold    output insertion  over  flat model  result
   func_aged_slow          515   +0.0023   -0.0018   +0.0032   +0.0003     0     0     0  PASS
   func_aged_fast          515   +0.0012   -0.0005   +0.0017   +0.0002     0     0     0  PASS
   func_fresh_slow         515   +0.0022   -0.0018   +0.0031   -0.0002     0     0     0  PASS
   shift_aged_slow         329   +0.0025   +0.0007   +0.0032   +0.0003     0     0     0  PASS
   shift_fresh_fast        329   +0.0012   -0.0002   +0.0017   +0.0002     0     0     0  PASS
   check models  PASS  12 models match flat timing

The seven rows left out above are within 3.1 ps, and no arc of any model
differs by more than 3.2 ps. With the fresh func model at the slow corner
against aged flat timing, ``make views-model-fault`` failed as it must,
with 467 of 515 arcs out of tolerance, setup up to 0.1545 ns and
insertion up to 0.0463 ns short.

3. SPEF and SDC
===============

Each RC corner is extracted in a session of its own with the kit's rules,
its capacitance scaled as the sign-off scales it. The earlier script wrote
one extraction under all three names. The totals of V1 are listed below.

========  ===========  ==================  ============
Corner    Nets         Total capacitance   Factor
========  ===========  ==================  ============
slow      37,973       377.212 pF          1.12
typical   37,973       336.796 pF          1.00
fast      37,973       296.381 pF          0.88
========  ===========  ==================  ============

Each mode SDC sources nothing and holds its derates, transition limits
and case analysis. Timed alone with the kit's Liberty, the hand-off
netlist and each corner's SPEF, the four SDCs gave the sign-off's worst
setup and hold slack at every corner within 2 %. Twenty of the 24
figures agree to 0.1 ps. The four that differ are listed below, with the
hold row whose allowance is the tightest.

.. code-block:: text

   mode         corner   check    sign-off   hand-off difference   allowed  result
   func_aged    typical  setup      2.5414     2.5549   +0.0135    0.0508  PASS
   func_aged    fast     setup      3.1945     3.2151   +0.0206    0.0639  PASS
   func_aged    fast     hold       0.0443     0.0443   -0.0000    0.0009  PASS
   func_fresh   typical  setup      2.6552     2.6680   +0.0128    0.0531  PASS
   func_fresh   fast     setup      3.2677     3.2876   +0.0199    0.0654  PASS
   check sdc  PASS  every slack within 2.0 % of the sign-off's

The four setup differences come from the reference pins of the port
budgets, which the SDC takes as the layout tool picked them at the slow
corner, while the sign-off picks one at each corner. ``make views-sdc-fault`` failed as it
must on the func_aged SDC without its derates and on fresh slack given
as aged (0.4309 ns over at the slow corner).

4. Not checked
==============

The model check compares each arc at the operating point of the views'
constraints, which is zero slew at the ports and 20 fF on each output. The
tables' slopes in slew and load are not compared, and the scaled
clock-to-output tables use one factor a table. Pulse width and period
arcs of the models, and their capacitance limits, are not compared. The
sign-off's figures came from a slack run of the sign-off command, not a
whole sign-off run.

5. Release layout (run V2)
==========================

On the layout of release run R2 (final.def sha256 c887b5c7...) the first
``make -j2 handoff``, at commit 2d561ed, failed both checks.

The SDC check failed in the shift modes at the typical and fast corners,
where the hand-off SDC gave 12 to 13 ps less hold slack than the
sign-off. The worst hold path there now runs from scan_in[1], and its
input delay counts from the reference pin that the slow corner's session
picked. Commit 09c68b5 writes each mode's SDC once per corner, in the
corner's own session, as the sign-off picks the reference pin at each
corner.

.. code-block:: text

   shift_aged   fast     hold       0.0474     0.0340   -0.0134    0.0009  FAIL
   shift_fresh  fast     hold       0.0632     0.0498   -0.0134    0.0013  FAIL
   check sdc  FAIL  4 slacks differ from the sign-off's by more than 2.0 %

The model check failed on the six func models, each with three hold arcs
on the reset ports that flat timing does not have, because the hold
exception of the resets then ended at the reset synchronizers and the
model writer drops a false path that ends on internal cells.

.. code-block:: text

   func_fresh_fast  hold pix_rst_n pix_clk rise min  flat none  model 0.2145
   func_fresh_fast  hold sns_rst_n sns_clk rise min  flat none  model 0.1015
   check models  FAIL  6 of 12 models differ from flat timing

Commit 9c2081a names only the reset ports in that hold exception, which
covers the same endpoints in the functional modes. The layout made with
it is bit-identical to that of R2. Run V2 is ``make -j2 handoff`` at
commit 9c2081a on that layout, against the whole sign-off report of R2,
and wrote 51 files. Both checks passed, and the func setup differences of
V1 at the typical and fast corners are gone with the per-corner SDC.

.. code-block:: text

   run                    arcs     setup      hold    output insertion  over  flat model  result
   func_aged_slow          515   +0.0017   -0.0017   -0.0032   +0.0005     0     0     0  PASS
   func_aged_fast          515   +0.0005   +0.0005   +0.0020   +0.0003     0     0     0  PASS
   shift_aged_fast         326   -0.0005   +0.0003   +0.0019   +0.0003     0     0     0  PASS
   check models  PASS  12 models match flat timing

   mode         corner   check    sign-off   hand-off difference   allowed  result
   func_aged    fast     setup      3.0531     3.0533   +0.0002    0.0611  PASS
   func_aged    fast     hold       0.0194     0.0194   -0.0000    0.0004  PASS
   shift_aged   fast     hold       0.0474     0.0473   -0.0001    0.0009  PASS
   check sdc  PASS  every slack within 2.0 % of the sign-off's

