.. ============================================================================
.. runs/eco_sync.rst
.. Sync polarity ECO of release 1.1
.. ============================================================================

===================================================
Run Record: Sync Polarity ECO of Release 1.1
===================================================

Release 1.1 adds the CTRL bits hsync_low and vsync_low (Kasane-RPU
Interface Specification, section 3.3) as a functional ECO on the routed
database of release 1.0, which make rebuilds from the frozen RTL and
scripts. make check-release-def holds that database to the final DEF of
release run R3 (sha256 c887b5c70a380fcb...). The RTL, model and testbench
changes are the patches of eco/, applied to a copy by make eco-src.

1 Patch
=======

The patched RTL was synthesized with the frozen synthesis settings (make
eco-synth): 27,872 cells against 27,826, and 5,811 registers against
5,807. scripts/eco_patch.py then compares that netlist with the frozen
synthesis and with the netlist of the release 1.0 layout. It gives every
net a signature of 4,096 random patterns from the register outputs, the
inputs and the macro outputs, matched by name across the three netlists.
A register whose data or reset input has another signature in the two
syntheses is changed, and a register found only in the patched one is
new. The cone of each changed input is copied back to the first nets whose
signature the layout already has, so the cells of the old decodes are
reused rather than copied. The script also checks that every register of
the layout matches the frozen synthesis, and that no output port or macro
input changes except through a changed register.

.. code-block:: text

   eco_patch: 4 registers added, 2 register inputs changed
   eco_patch: changed input u_compositor.px_hsync$_DFF_PP0_/D
   eco_patch: changed input u_compositor.px_vsync$_DFF_PP0_/D
   eco_patch: 10 cells to add, 7 layout nets reused

The cells added are listed below, at the places that the layout stage
gave them in runs E5, S12 and R5. Those of S11 and R4 differ for the four
flops, which now keep off the free areas of the release 1.0 abstract
(section 2).

============================================  ================  ==================
Cell                                          Master            Place (um)
============================================  ================  ==================
u_config.staged_hsync_low$_DFFE_PP0P_         sg13g2_sdfrbpq_1  (1458.24, 517.86)
u_config.staged_vsync_low$_DFFE_PP0P_         sg13g2_sdfrbpq_1  (1460.64, 510.30)
u_config.cfg_hsync_low$_DFF_PP0_              sg13g2_sdfrbpq_1  (1466.88, 461.16)
u_config.cfg_vsync_low$_DFF_PP0_              sg13g2_sdfrbpq_1  (1484.16, 430.92)
eco__44513_, eco__44516_ (hold multiplexer)   sg13g2_a22oi_1    (1366.08, 510.30),
                                                                (1363.20, 510.30)
eco__44514_, eco__44517_ (hold multiplexer)   sg13g2_inv_1      (1406.40, 525.42),
                                                                (1403.52, 525.42)
eco__44512_, eco__44515_ (sync polarity)      sg13g2_xor2_1     (1515.36, 449.82),
                                                                (1496.16, 464.94)
============================================  ================  ==================

The hold multiplexers take the write and hold selects that staged_enable
already uses, and the XOR gates take the old data nets of the two port
registers, whose D pins move to the XOR outputs. The four flops are the
kit's scan flops, as the scan swap of release 1.0 maps them.

2 Layout Stage
==============

The ECO layout is made in four steps (make eco-layout), each with its log
in build/kasane_rpu_sync/eco:

1. flow/eco_sync.tcl reads the release 1.0 database, applies the patch,
   joins each new flop to its clock leaf and legalizes only the new cells
   (every other cell is held firm), with placement blockages over the free
   areas of Metal2 and Metal3 in the release 1.0 abstract, grown by 1 um
   (scripts/abstract_fit.py keepoff). It removes the wires of the six nets
   that lose a pin (the two old data nets of the port registers and the
   four chain links that a new flop splits); nets that only gain a pin
   keep their wires. It writes the placed DEF with the lists of touched
   nets and new cells.
2. flow/eco_route.tcl, a scratch session on that DEF, frees the nets whose
   wires on Metal1 or Metal2 lie within 0.5 um of a new cell, and turns the
   wires of every other net into fixed special wires, which the routers
   keep as they are. It blocks the free areas of Metal1 to Metal5 of the
   release 1.0 abstract (scripts/abstract_fit.py gaps, with no margin)
   and routes the freed and touched nets globally and in detail up to
   Metal5, below the top straps. Its database is not kept.
3. scripts/def_splice.py takes the entries of those nets from the DEF of
   step 2 into the placed DEF, and fails unless their pins are the same in
   both, each has a route, no via is new, and every other net entry of the
   placed DEF is unchanged line for line (make check-splice-fault shows it
   failing on a net that the routed DEF lacks, and on routes taken from the
   placed DEF itself).
4. flow/eco_finish.tcl reads the spliced DEF, sets the supply rules of
   flow/grid.tcl again, checks that no trunk net left its layers or rule,
   places the fill, and checks the whole layout with the router's checker
   and the antenna check, failing on any violation.

The slew repair rounds of release 1.0 (flow/extract.tcl, flow/eco.tcl)
then run on the result. Run S12's stages printed these lines:

.. code-block:: text

   eco_sync: u_config.cfg_hsync_low$_DFF_PP0_/CLK on leaf clknet_leaf_23__00644_ (6 sinks now)
   eco_sync: u_config.cfg_vsync_low$_DFF_PP0_/CLK on leaf clknet_leaf_23__00644_ (7 sinks now)
   eco_sync: u_config.staged_hsync_low$_DFFE_PP0P_/CLK on leaf clknet_leaf_358_trunk_pix_clk_south_net11995 (6 sinks now)
   eco_sync: u_config.staged_vsync_low$_DFFE_PP0P_/CLK on leaf clknet_leaf_358_trunk_pix_clk_south_net11995 (7 sinks now)
   eco_sync: 1719 placement blockages over free areas of the release 1.0 abstract
   eco_sync: 10 cells added, 28 nets touched, 6 of them lost a pin and their wire
   eco_route: 36 nets in the way of new cells, 64 nets to route
   eco_route: 38647 nets held with 638485 shapes
   eco_route: 8512 free areas of the release 1.0 abstract blocked
   eco_route: 23321 router markers with the held wires and blockages
   def_splice: 64 nets routed from .../11_routed.def (48 of them routed before), 38647 kept, in .../11_spliced.def
   eco_finish: 0 trunk nets off the trunk layers or the rule
   eco_finish: 0 router violations with the fill, 0 antenna violations
   eco: round 1: 0 nets over 0.72 ns, 0 pins over 0.80 ns, worst 0.000 ns
   eco: clean after round 1

The router's 23,321 markers in step 2 are touches and overlaps of the held
wires with the blockages of that session, at the edges of the free areas;
neither the held shapes as special wires nor the blockages are in the
layout, which step 4 checks as a whole with 0 violations.

The active bits sit on a leaf of the copy's clock gate
(u_config.u_active_gate) and the staged bits on a leaf of the free-running
pix_clk, both leaves with five sinks before. No clock cell was added. The
new flops joined the scan chains as listed below, each between two
neighbours of the chain, so chains 1 to 4 went from 788, 789, 789 and 788
flops to 789, 790, 790 and 789. The ECO writes the chain order
(scan_chains.def) and the stitch record (patch.rpt) together.

=====  ==========================================  ==========================================
Chain  New flop                                    Ahead of
=====  ==========================================  ==========================================
1      u_config.cfg_hsync_low$_DFF_PP0_            u_sampler_l1.bottom_mix[0]$_DFF_PP0_
2      u_config.cfg_vsync_low$_DFF_PP0_            u_video_timing.h_count[3]$_DFF_PP0_
3      u_config.staged_hsync_low$_DFFE_PP0P_       u_sampler_l0.tap_10[0]$_DFF_PP0_
4      u_config.staged_vsync_low$_DFFE_PP0P_       u_bank_l1_r0_w1.read_word[44]$_DFF_PP0_
=====  ==========================================  ==========================================

The repair rounds found no net over the aim in their first round, so the
first round's database is the final one. The sign-off counts 63 rerouted
nets: the 10 new nets, the 18 existing nets that the patch touched and the
36 nets in the way of the new cells, less one of these that the router gave
back unchanged. A one-off comparison of the NETS sections of the two final
DEFs (a scratch script, not committed) found no other net changed. No
trunk net was routed, and the trunk reroute of run S11, which took 84
clock nets with one stray trunk net, is gone from the stage.

.. figure:: eco_sync.png

   The new cells of run S12 with the routes of their nets alone, drawn by
   flow/picture_eco.tcl (make eco-final) from the final DEF.

3 Trial Runs
============

Three trial layouts came before run S11, each in the main build folder.

- With a leaf reach of 60 um the stage stopped: no leaf of the copy's
  gate with room lay within reach of the patch's first place, and the
  fallback leaf cell was connected by a buffer's pin name, while the tree's
  leaves are inverters. The fallback now takes the pins of the leaf's own
  master.
- With a reach of 150 um cfg_hsync_low got a leaf cell of its own
  (eco_leaf_1), because the nearest leaf with room lay 185 um from the
  first place, and the flops stayed up to 130 um from their leaves. Each
  new flop now moves beside its leaf's driver, and the reach is 250 um, so
  no clock cell is added.
- Run E4 (commit 434bde4) chose the clock leaves in the layout stage, after
  the patch had already chosen the chain links from the flops' first
  places. One link ran 323 um from where its flop was placed. Commit
  cc22b1f moved the leaf choice into the patch script ahead of the links,
  and the links now lie within 150 um. E4 also set the frozen table and
  goals: the check first failed to read the .odb of release 1.0, whose
  schema is newer than the sign-off's reader, so the start is its DEF, and
  then named the four new flops as the only clock_tree changes. E4 added 10
  cells and rerouted 290 nets, so the goals are cells_added at most 40 and
  nets_rerouted at most 320, ten per cent above the trial, since the flow
  repeats exactly at its pinned thread count. Runs S11 and R4 followed with
  that stage (section 6 gives why it was replaced).
- Run E5 (commit 9294892, main build folder) is the four-step stage of
  section 2. The sign-off's frozen, slack, electrical and routing checks
  passed on it (setup +0.792 ns, hold +0.019 ns, 10 cells added, 63 nets
  rerouted), and so did make eco-checks with make check-abstract. The
  nets_rerouted goal is now at most 70, ten per cent above E5's 63.

Six scratch layouts, made in a folder outside the build from the same
patch and release 1.0 layout with uncommitted states of the four steps,
led to E5. Their abstracts were written as make views writes the hand-off
LEF and compared with that of release 1.0.

==========================================  =====================================================
Scratch layout                              Result
==========================================  =====================================================
every other wire held, no net freed         the router found no access point for five pins of
                                            new cells, under held wires, and stopped
nets on Metal1/Metal2 within 0.5 um of a    routed clean; the new abstract has nothing more, and
new cell freed; wires of all touched nets   30.3 um2 (Metal2) and 119.7 um2 (Metal3) less than
removed                                     that of release 1.0
as above, wires of nets that only gain a    routed clean; 9.8 um2 and 98.1 um2 less (taken: E5)
pin kept
as above, wires of nets that lose a pin     routed clean, the router mending the old branch at
kept as well                                the lost pin; 9.8 um2 and 73.0 um2 less. Not taken,
                                            since whether pieces of the old branches were left
                                            unconnected was not checked
new cells kept off the wires on Metal1/     14 nets still in the way, and a staged flop moved
Metal2 near their first places              189 um from its clock leaf; not taken
the touched nets' own wires held as fixed   the router found no access point for 72 pins under
shapes of those nets                        those shapes and stopped; not taken
==========================================  =====================================================

The layout repeats exactly: the second and sixth scratch runs of the
taken state gave the same abstract.

4 Sign-off
==========

Run S11 was ``signoff run signoff/kasane_rpu_sync.toml --record`` on the
layout of the first stage (commit cc22b1f), and run R4 the release run of
both releases with that stage (commit 52b9c3d): both gave SIGNOFF PASS,
with 10 cells added and 291 nets rerouted, but R4's make eco-handoff
failed its LEF comparison (section 6).

Run S12 is ``signoff run signoff/kasane_rpu_sync.toml --record`` on the
layout of the four-step stage (commit 9294892, main build folder). It took
39 minutes and ended with the lines below.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 222 s
           note: clock_tree: frozen.except allows 4 changes
   PASS  drc          3 of 3 items passed, 2308 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kasane_rpu_sync: 30 passed; not applicable: rebuilt, levels, faults, record

The figures of release 1.0 (run R3) and release 1.1 (runs S11 and S12) are
listed below.

=====================================  ================  ================  ================
Figure                                 Release 1.0, R3   Release 1.1, S11  Release 1.1, S12
=====================================  ================  ================  ================
Setup slack, func_aged slow            +0.803 ns         +0.789 ns         +0.792 ns
Hold slack, fast corner aged           +0.019 ns         +0.019 ns         +0.019 ns
Synthesized cells (synth_cells)        27,816            27,862            27,862
Placed cells (placed_cells)            38,013            38,023            38,023
Standard-cell area                     674,581 um2       674,897 um2       674,897 um2
Wire length                            n/a               2,421,790 um      2,421,472 um
Power                                  37.96 mW          37.97 mW          37.97 mW
IR drop, worst rail                    0.808 mV          0.808 mV          0.808 mV
Data transition, worst                 0.717 ns          0.724 ns          0.717 ns
cells_added / nets_rerouted            n/a               10 / 291          10 / 63
=====================================  ================  ================  ================

The setup row is the sign-off's setup_slack_ns figure. The worst path of
its slack check, func_aged at the slow corner, is an SRAM read path of a
band bank at +0.815 ns in E4 and S11; the path behind the figure was not
looked up in any run. The endpoints of the ECO itself have at least 2.8 ns
of setup slack (section 5).

Run R5 is ``make signoff SIGNOFF_FLAGS=--release
SYNC_SIGNOFF_FLAGS=--release`` in a fresh clone at commit bcefbaf with an
empty build folder and 8 threads (46 minutes). It rebuilt release 1.0 with
its final DEF bit-identical to that of R3, signed it off with the release
bars, ran its own checks, made the ECO and signed off release 1.1 with the
release bars, against the figures that S12 recorded. The final DEF of
release 1.1 is bit-identical to that of S12 (sha256 430a758a...), and so
are its figures. The lock check was not applicable in the clone, which has
no locked limits beside it.

.. code-block:: text

   check release_def PASS  build/kasane_rpu/final.def is the layout of release 1.0 (sha256 c887b5c7...)
   SIGNOFF PASS kasane_rpu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 210 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kasane_rpu_sync: 30 passed; not applicable: lock, rebuilt, levels, faults

The own checks (make eco-checks) passed on the layout of release 1.1 in
the same run: trunk and clock at every corner (pix_clk skew 0.426 ns,
insertion 1.649 ns, transition 0.195 ns at the slow corner, aged, as in
release 1.0), floorplan, scan shift through all 8 chains with the place of
every one of the 5,811 flops compared with the new chain order, the
four-state reset check on the patched RTL and the ECO netlist, and the
abstract fit of section 6.

In the same clone, ``make -j2 handoff`` then built both hand-off sets (21
minutes with the rest below), with the model and SDC checks of each
passing. make eco-handoff ran the abstract fit, handed off the release 1.0
LEF and compared the manifests:

.. code-block:: text

   kasane_rpu.lef                             same     ac3b500fd3824543 ac3b500fd3824543  required same: PASS
   kasane_rpu_pins.csv                        same     1ab05767a050876c 1ab05767a050876c  required same: PASS
   check handoff_same PASS  2 of 2 required files the same

make eco-paths gave the table of section 5 again, and the planted faults
of check-handoff-same, check-release-def, check-abstract (three cases) and
check-splice (two cases) each failed as they must.


5 Touched Endpoints
===================

make eco-paths timed every endpoint whose paths the patch changed on the
hand-off netlist, SPEF and mode SDC of each release, one corner a session,
on the layout of release 1.0 and that of run S12 (main build folder), and
gave the same figures on the layouts of run R5. The
table below gives release 1.0 and then release 1.1 for each, in ns: setup
at the slow corner and hold at the fast one, in func_aged. Absent
endpoints are those of the new flops in release 1.0. The shift_aged
figures differ from these only in setup, by the 40 ns shift period.

==========================================  ==================  ================
Endpoint                                    Setup               Hold
==========================================  ==================  ================
u_compositor.px_hsync/D                     4.418 / 3.928       0.355 / 0.325
u_compositor.px_vsync/D                     3.332 / 2.828       0.333 / 0.296
u_config.cfg_hsync_low/D, /SCD              - / 7.294, 7.353    - / 0.219, 0.185
u_config.cfg_vsync_low/D, /SCD              - / 7.218, 7.575    - / 0.235, 0.176
u_config.staged_hsync_low/D, /SCD           - / 4.784, 7.497    - / 0.377, 0.216
u_config.staged_vsync_low/D, /SCD           - / 4.805, 7.538    - / 0.383, 0.186
u_sampler_l1.bottom_mix[0]/SCD              7.402 / 7.217       0.225 / 0.225
u_video_timing.h_count[3]/SCD               7.464 / 7.347       0.143 / 0.179
u_sampler_l0.tap_10[0]/SCD                  7.429 / 7.300       0.226 / 0.256
u_bank_l1_r0_w1.read_word[44]/SCD           7.449 / 7.247       0.216 / 0.260
==========================================  ==================  ================

The XOR costs the port registers 0.49 ns and 0.50 ns of setup slack (0.41
and 0.49 ns in R4). The worst hold slack of a touched endpoint is 0.176 ns,
at a new flop's scan input; the 0.143 ns of release 1.0 at h_count[3]
rose to 0.179 ns. The output budget of px_hsync and px_vsync is unchanged:
their registers did not move, and the port nets were held. The 36 nets in
the way of the new cells are timed by the sign-off's slack check only.

6 The Hand-off LEF
==================

The change was to leave the hand-off LEF as it was. The stage of runs S11
and R4 routed the touched nets incrementally with every other net free to
move, and the detailed router moved 291 nets. In run R4 the LEF written
from the new layout differed from that of release 1.0 in its obstructions
on Metal2 to Metal5, and 42 shapes of the layout (131 um2) lay outside the
release 1.0 obstructions, so that abstract was no longer a valid view of
the block, and make eco-handoff failed its LEF comparison:

.. code-block:: text

   kasane_rpu.lef                             differs  ac3b500fd3824543 f1b2a91bae40dcf5  required same: FAIL
   kasane_rpu_pins.csv                        same     1ab05767a050876c 1ab05767a050876c  required same: PASS
   check handoff_same FAIL  1 of 2 required files the same

Three routings of that stage with the free areas of the release 1.0
abstract blocked missed it too (commit 31e555a and the pending row of
commit 900b7e5):

==========================================  =====================================================
Blockages                                   Result
==========================================  =====================================================
free areas of every layer                   320 router violations left (spacing and shorts on
                                            TopMetal1 and at TopVia1), 76 antenna violations
free areas of Metal2 to Metal5, drawn in    clean routing, 3 antenna violations; 16 shapes
by 1 um                                     (9.8 um2) still outside, in the 1 um bands and at new
                                            cells that the legalizer put in free sites
free areas of Metal2 to Metal5, exact       385 router violations left
==========================================  =====================================================

The cause was the router, not the blockages: with every net free to move,
it pushed wires of untouched nets against the blockages and into the
free areas. The stage of section 2 holds every wire that the patch does not
need to move, keeps the new cells off the free areas of Metal2 and Metal3,
and blocks the free areas of Metal1 to Metal5 exactly, which routed clean.
make check-abstract then writes an unbloated abstract of the release 1.1
layout with the metal of its signal vias, which the abstract writer leaves
out (flow/abstract_raw.tcl), and scripts/abstract_fit.py check passes only
if every one of those shapes lies inside the obstructions and pins of the
release 1.0 LEF, and the size and every pin with its shapes and antenna
values are the same in both. On the layout of run S12 (and of R5, section
4):

.. code-block:: text

   size and 138 pins with their shapes and antenna values: the same
   586062 via boxes of signal wires read
   Metal1          0 shapes outside,        0.000 um2
   Metal2          0 shapes outside,        0.000 um2
   Metal3          0 shapes outside,        0.000 um2
   Metal4          0 shapes outside,        0.000 um2
   Metal5          0 shapes outside,        0.000 um2
   TopMetal1       0 shapes outside,        0.000 um2
   check abstract PASS  every shape of .../abstract_raw.lef and .../abstract_vias.tsv lies inside the obstructions and pins of build/kasane_rpu/views/kasane_rpu.lef

make check-abstract-fault shows the check failing on the release 1.0 LEF
without obstructions, on one with a changed antenna value of a pin, and on
a via box put into a free area of Metal3.

The release 1.0 LEF is therefore a valid abstract of release 1.1, and make
eco-handoff hands it off for release 1.1, file for file, after
check-abstract has passed; the manifest names scripts/abstract_fit.py and
its check log as its source. The abstract that the writer derives from the
release 1.1 layout alone is not identical: the wires that the ECO moved
left some coverage of release 1.0, so it obstructs less, never more. make
eco-handoff prints that comparison (scripts/abstract_fit.py compare):

.. code-block:: text

   Metal1            0.000 in    0 places more,        0.000 in    0 places less
   Metal2            0.000 in    0 places more,        9.840 in    3 places less
   Metal3            0.000 in    0 places more,       98.094 in    7 places less
   Metal4            0.000 in    0 places more,        0.000 in    0 places less
   Metal5            0.000 in    0 places more,        0.000 in    0 places less
   TopMetal1         0.000 in    0 places more,        0.000 in    0 places less

The chip keeps those 108 um2 blocked, as it did for release 1.0; nothing
that the chip routes or places has to change.

7 Not Checked
=============

- The sign-off's mutant draw put one mutant on the changed hsync_next line
  and none on the new registers or XOR gates. The 13 hand mutants of make
  eco-mutants cover them, all caught (a run of 26 minutes at commit
  c64e882 in the main build folder), outside CI.
- The settling window of a copy made while the timing is stopped is pinned
  by two watched copies only; elsewhere the bench accepts either pair of
  idle levels for 96 cycles. A rejected copy while stopped and a COMMIT
  while an enabling copy waits for its first frame start are not tested.
- The power figure of release 1.1 comes from the workload run, in which
  both polarity bits stay 0.
- The path behind the sign-off's setup_slack_ns figure was not looked up
  (section 4).
- The scratch layout that kept the wires of nets losing a pin was not
  checked for unconnected pieces of old wire; it was not taken.
- The endpoints of the 36 nets in the way of new cells are not in the
  table of section 5; the sign-off's slack check times them.
