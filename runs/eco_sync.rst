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
gave them in run S11.

==========================================  ================  ==================
Cell                                        Master            Place (um)
==========================================  ================  ==================
u_config.staged_hsync_low$_DFFE_PP0P_       sg13g2_sdfrbpq_1  (1434.72, 525.42)
u_config.staged_vsync_low$_DFFE_PP0P_       sg13g2_sdfrbpq_1  (1437.60, 521.64)
u_config.cfg_hsync_low$_DFF_PP0_            sg13g2_sdfrbpq_1  (1473.12, 453.60)
u_config.cfg_vsync_low$_DFF_PP0_            sg13g2_sdfrbpq_1  (1466.88, 461.16)
eco__44513_, eco__44516_ (hold multiplexer) sg13g2_a22oi_1    (1366.08, 510.30),
                                                              (1363.20, 510.30)
eco__44514_, eco__44517_ (hold multiplexer) sg13g2_inv_1      (1406.40, 525.42),
                                                              (1403.52, 525.42)
eco__44512_, eco__44515_ (sync polarity)    sg13g2_xor2_1     (1515.36, 449.82),
                                                              (1496.16, 464.94)
==========================================  ================  ==================

The hold multiplexers take the write and hold selects that staged_enable
already uses, and the XOR gates take the old data nets of the two port
registers, whose D pins move to the XOR outputs. The four flops are the
kit's scan flops, as the scan swap of release 1.0 maps them.

2 Layout Stage
==============

flow/eco_sync.tcl reads the release 1.0 database, applies the patch, joins
each new flop to its clock leaf, legalizes only the new cells (every other
cell is held firm), destroys the wires of the touched nets, routes them
again incrementally, runs the trunk reroute of release 1.0 and refills.
The slew repair rounds of release 1.0 (flow/extract.tcl, flow/eco.tcl)
then run on the result. Run S11's stage printed these lines:

.. code-block:: text

   eco_sync: u_config.cfg_hsync_low$_DFF_PP0_/CLK on leaf clknet_leaf_23__00644_ (6 sinks now)
   eco_sync: u_config.cfg_vsync_low$_DFF_PP0_/CLK on leaf clknet_leaf_23__00644_ (7 sinks now)
   eco_sync: u_config.staged_hsync_low$_DFFE_PP0P_/CLK on leaf clknet_leaf_358_trunk_pix_clk_south_net11995 (6 sinks now)
   eco_sync: u_config.staged_vsync_low$_DFFE_PP0P_/CLK on leaf clknet_leaf_358_trunk_pix_clk_south_net11995 (7 sinks now)
   eco_sync: 10 cells added, 28 nets touched
   eco_sync: 1 trunk nets off the trunk layers or the rule
   eco_sync: 0 trunk nets off the trunk layers or the rule after repair
   eco_sync: 0 router violations with the fill, 0 antenna violations
   eco: round 1: 0 nets over 0.72 ns, 0 pins over 0.80 ns, worst 0.000 ns
   eco: clean after round 1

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
first round's database is the final one. The detailed router pushed one
trunk net off its layers, and the trunk reroute routed it again with the
clock nets within its reach. That, and the neighbours that the detailed
router moved while routing the touched nets, gives the sign-off's 291
rerouted nets against the 28 nets that the patch touched. A one-off
comparison of the NETS sections of the two final DEFs (a scratch script,
not committed) counted 84 clock nets among them.

.. figure:: eco_sync.png

   The new cells of run S11 with the routes of their nets alone, drawn by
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
  repeats exactly at its pinned thread count.

4 Sign-off
==========

Run S11 is ``signoff run signoff/kasane_rpu_sync.toml --record`` on the
layout of commit cc22b1f, in the main build folder. It took 34 minutes and
ended with the line below.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 4 changes
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... setup_slack_ns=0.78922 hold_slack_ns=0.019439 ...
   SIGNOFF PASS kasane_rpu_sync: 30 passed; not applicable: rebuilt, levels, faults, record

The figures of release 1.0 (run R3) and release 1.1 (run S11) are listed
below.

=====================================  ================  ================
Figure                                 Release 1.0, R3   Release 1.1, S11
=====================================  ================  ================
Setup slack, func_aged slow            +0.803 ns         +0.789 ns
Hold slack, fast corner aged           +0.019 ns         +0.019 ns
Synthesized cells (synth_cells)        27,816            27,862
Placed cells (placed_cells)            38,013            38,023
Standard-cell area                     674,581 um2       674,897 um2
Power                                  37.96 mW          37.97 mW
IR drop, worst rail                    0.808 mV          0.808 mV
cells_added / nets_rerouted            n/a               10 / 291
=====================================  ================  ================

The setup row is the sign-off's setup_slack_ns figure. The worst path of
its slack check, func_aged at the slow corner, is an SRAM read path of a
band bank at +0.815 ns in both E4 and S11, and the figure itself was
+0.719 ns in E4. The path behind the figure was not looked up in either
run; the endpoints of the ECO itself have at least 2.8 ns of setup slack
(section 5). Run R4 is ``make signoff SIGNOFF_FLAGS=--release
SYNC_SIGNOFF_FLAGS=--release`` in a fresh clone at commit 52b9c3d with an
empty build folder and 8 threads. It rebuilt release 1.0 with its final DEF
bit-identical to that of R3 (check release_def passed), signed it off with
the release bars, ran its own checks, made the ECO and signed off release
1.1 with the release bars. The final DEF of release 1.1 is bit-identical to
that of run S11 (sha256 1684ef25...), and so are its figures. The lock
check was not applicable in the clone, which has no locked limits beside
it; the limits file of the clone is the one that the project's lock check
compares.

.. code-block:: text

   check release_def PASS  build/kasane_rpu/final.def is the layout of release 1.0 (sha256 c887b5c7...)
   SIGNOFF PASS kasane_rpu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 174 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kasane_rpu_sync: 30 passed; not applicable: lock, rebuilt, levels, faults

The own checks (make eco-checks) passed on the layout of release 1.1 in
the same run: trunk and clock at every corner (pix_clk skew 0.424 ns,
insertion 1.648 ns, transition 0.197 ns at the slow corner, aged),
floorplan, scan shift through all 8 chains with the place of every one of
the 5,811 flops compared with the new chain order, and the four-state
reset check on the patched RTL and the ECO netlist.

5 Touched Endpoints
===================

make eco-paths timed every endpoint whose paths the patch changed on the
hand-off netlist, SPEF and mode SDC of each release, one corner a session,
on the layouts of run R4 (rebuilt bit for bit in the main build folder).
The table below gives release 1.0 and then release 1.1 for each, in ns:
setup at the slow corner and hold at the fast one, in func_aged. Absent
endpoints are those of the new flops in release 1.0. The shift_aged
figures differ from these only in setup, by the 40 ns shift period.

==========================================  ===============  ===============
Endpoint                                    Setup            Hold
==========================================  ===============  ===============
u_compositor.px_hsync/D                     4.418 / 4.006    0.355 / 0.308
u_compositor.px_vsync/D                     3.332 / 2.843    0.333 / 0.284
u_config.cfg_hsync_low/D, /SCD              - / 7.288, 7.339 - / 0.220, 0.190
u_config.cfg_vsync_low/D, /SCD              - / 7.286, 7.591 - / 0.222, 0.173
u_config.staged_hsync_low/D, /SCD           - / 4.788, 7.470 - / 0.369, 0.225
u_config.staged_vsync_low/D, /SCD           - / 4.832, 7.501 - / 0.355, 0.196
u_sampler_l1.bottom_mix[0]/SCD              7.402 / 7.268    0.225 / 0.214
u_video_timing.h_count[3]/SCD               7.464 / 7.381    0.143 / 0.170
u_sampler_l0.tap_10[0]/SCD                  7.429 / 7.308    0.226 / 0.253
u_bank_l1_r0_w1.read_word[44]/SCD           7.449 / 7.328    0.216 / 0.242
==========================================  ===============  ===============

The XOR costs the port registers 0.41 ns and 0.49 ns of setup slack, and
the worst hold slack of a touched endpoint is 0.143 ns, which was there in
release 1.0. The output budget of px_hsync and px_vsync is unchanged: their
registers did not move, and the one-off comparison of the NETS sections
found the port nets px_hsync and px_vsync not rerouted.

6 Open: the Hand-off LEF
========================

The change was to leave the hand-off LEF as it was. In run R4 the pin
order files of the two sets had the same SHA-256, but the LEF files did
not, so make eco-handoff ended with this comparison:

.. code-block:: text

   kasane_rpu.lef                             differs  ac3b500fd3824543 f1b2a91bae40dcf5  required same: FAIL
   kasane_rpu_pins.csv                        same     1ab05767a050876c 1ab05767a050876c  required same: PASS
   check handoff_same FAIL  1 of 2 required files the same

The pins and the outline of the two LEF files are equal. Their
obstructions on Metal2 to Metal5 differ, because the abstract writer bloats
the occupied shapes of each layer, and the ECO's new and moved wires and
cells stand in places that the release 1.0 abstract leaves free. make
check-abstract writes an unbloated abstract of the release 1.1 layout
(flow/abstract_raw.tcl) and finds every shape that lies outside the
obstructions and pins of the release 1.0 LEF (scripts/abstract_fit.py). On
the layout of R4 it fails with 42 shapes; make check-abstract-fault shows
it failing on a LEF without obstructions. Run by hand on the layout of
release 1.0, the same check passes against that release's own LEF.

.. code-block:: text

   Metal2          8 shapes outside,        8.836 um2
   Metal3         14 shapes outside,       34.598 um2
   Metal4          8 shapes outside,       10.526 um2
   Metal5         12 shapes outside,       77.276 um2
   check abstract FAIL  4 layers of .../abstract_raw.lef have shapes outside the abstract .../kasane_rpu.lef

Three further routings of the ECO tried to keep every shape inside the
release 1.0 obstructions, by blocking the free areas of that abstract
(scripts/abstract_fit.py gaps) while the ECO routed and removing the
blockages before the fill. Each was made from the same patch in the main
build folder, and the second one is kept as commit 31e555a.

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

None met the target, so the layout of R4 stands as the best, with its
figure of 42 shapes, and the item is open in signoff/pending. Closing it
needs the new cells placed only where the release 1.0 abstract already
claims Metal2 and Metal3, and the router's spacing to the blockage edges
taken into the blockages, which was not tried.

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
