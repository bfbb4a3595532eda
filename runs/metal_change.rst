.. ============================================================================
.. runs/metal_change.rst
.. Metal-only change of release 1.3
.. ============================================================================

===================================================
Run Record: Metal-Only Change of Release 1.3
===================================================

Release 1.3 adds CTRL bit 4 conformal_off as a change in the metal layers
of the routed release 1.2 layout, made from its spare cells (Kasane-RPU
Design Specification, section 17). make metal-final builds it in
build/kasane_rpu_metal: the change file from the two syntheses and the
release 1.2 layout (scripts/eco_spare.py), the change applied to the
release 1.2 DEF with only the stubs of the cut pins removed
(scripts/eco_metal_def.py), the new branches routed in a scratch session
with every other wire held (flow/eco_metal_route.tcl) and put into the
DEF (scripts/eco_metal_splice.py), then antenna bridges and the checks of
the whole layout (flow/eco_metal_finish.tcl). A branch end that the router
cannot reach, or that leaves a router marker, moves to the next node of
its net's wire in the next try, and the layout below came from the third
try. The layout of release 1.2 stayed bit-identical to that of run R6
throughout (make check-spare-def).

1 Spare cells used
==================

The change takes 15 spare cells from 9 groups, cuts 21 pins from their
tie nets, joins 34 pins and moves one functional pin, ls_visible/D, from
seeded to the new gate (change file build/kasane_rpu_metal/eco/change.txt,
layout M6). The picture shows the used cells and the wires of every net of
the change, with the top straps hidden (runs/metal_change.png).

===========================  ==================================================
Spare cells                  Use
===========================  ==================================================
spare_g53 dff0, mux0         staged_conformal_off and its hold multiplexer
spare_g57 dff0, mux0         cfg_conformal_off and its hold multiplexer
spare_g57 inv0, nor1         copy_due from _01152_ and commit_pending
spare_g57, g54, g59, g52,    seven buf_4 stages of the active bit, west along
g38, g25, g20 buf            channel 1, down the west corridor and east
                             along channel 2 (stages of 150 to 530 um by the
                             path round the macros)
spare_g22 inv1, nor1         seeded AND NOT the active bit, into ls_visible/D
===========================  ==================================================

The spare-cell check on the layout passes all 12 items, the three of the
change file among them, and each of its three planted faults fails its
own item (make check-metal-spare check-metal-spare-fault). Measured over
the unused spares alone, the reach left for the next change equals that
of release 1.2, because every used group keeps unused spares of each kind
it had and a pix_clk flip-flop.

==================================================  ==========  ===================================
Reach over unused spares                            Worst (um)  Set by
==================================================  ==========  ===================================
Functional standard cell to a group centre          193.2       a tie cell of u_bank_l1_r1_w1 to
                                                                spare_g21
pix_clk register to a pix_clk spare flip-flop       192.4       u_bank_l0_r1_w0.read_word[22] to
                                                                spare_g49_dff0
sns_clk register to an sns_clk spare flip-flop      188.5       u_sensor_link.u_fifo.g_entry[2]
                                                                .entry_q[11] to spare_g56_dff0
==================================================  ==========  ===================================

2 Nets touched
==============

The change touches 33 nets: 13 new nets, 7 nets that gain a branch
(_22331_, u_parser.word0[4], u_config.commit_pending, _01152_,
u_pose_fusion.seeded and the Q nets scan_q_27714 and scan_q_27790 of the
two used flip-flops) and 13 tie nets that lose pins. 87 stub elements
(183 shapes) were removed from the cut pins, and every other shape of
every touched net is kept (make check-metal-keep, which fails on its
planted touched net with a Metal5 branch and on one that lost a Metal5
wire). seeded kept its Metal5 wire to the place of ls_visible, and its new
branch ends there on Metal4, so no piece of its old wire is left dead.

3 Timing of the touched nets
============================

make metal-paths compares the worst slack of the paths through every
touched net between the views of releases 1.2 and 1.3. The rows below
are those with a path in release 1.2 and the new nets that set the
figures of release 1.3. Setup is at the slow corner, hold at the fast
one, in ns.

==================================  =================  =================  =================
Net                                 func_aged setup    func_aged hold     func_fresh hold
==================================  =================  =================  =================
_22331_ (CTRL write strobe)         5.296 / 4.801      0.357 / 0.411      0.368 / 0.422
u_parser.word0[4]                   1.766 / 1.725      0.182 / 0.196      0.194 / 0.208
scan_q_27714 (staged bit)           7.629 / 7.280      0.174 / 0.205      0.174 / 0.205
u_config.commit_pending             5.668 / 5.384      0.189 / 0.250      0.191 / 0.252
_01152_                             5.056 / 4.763      0.284 / 0.355      0.286 / 0.357
scan_q_27790 (active bit)           7.630 / 5.360      0.173 / 0.195      0.173 / 0.195
u_pose_fusion.seeded                7.319 / 6.864      0.154 / 0.171      0.170 / 0.188
conformal_off_active_buffered1..7   - / 5.360          - / 0.731          - / 0.747
conformal_off_visible               - / 5.360          - / 0.237          - / 0.254
==================================  =================  =================  =================

Every path through a touched net has positive slack in every mode and
corner run (func_aged, func_fresh and shift_aged). The staged-to-active
path between groups 53 and 57 (scan_q_27714) has 0.205 ns of hold slack
at the fast corner, aged and fresh (design review, case M2). The worst
data transition of the layout is 0.748 ns at spare_g53_mux0/S, the
branch of the CTRL write strobe to the staged hold multiplexer, against
the limit of 0.8 ns.

4 Masks
=======

make check-masks compares the release 1.2 and 1.3 GDS layer by layer
(scripts/mask_list.py). 35 layers were compared. The changed masks are
those listed below, and every base layer, Metal1, Metal5, TopMetal1, Via4
and TopVia1, every cell instance, the top cell and the die box are the
same. The check fails on its planted GDS with a cell moved by a site and
a Metal5 path widened, and passes a Metal3 change alone (make
check-masks-fault).

========  ==============  ======
Mask      XOR area (um2)  Shapes
========  ==============  ======
Metal2    108.2           211
Metal3    541.9           223
Metal4    122.0           38
Via1      0.7             35
Via2      2.1             94
Via3      0.8             22
========  ==============  ======

5 Closure runs
==============

Six layouts were built. The table gives what changed in each and what it
showed.

=====  ========  ==========================================  ================================================
Run    Commit    Change                                      Result
=====  ========  ==========================================  ================================================
M1     fad0da9   first change file: 7 buffers west, every    router and antenna clean, 33 nets touched; trial
                 other wire held, branches end on the nets'  sign-off S14: every check passed but the record,
                 kept wires                                  worst transition 0.794 ns; the spare-cell check
                                                             failed its dont_touch item, because a DEF
                                                             carries no marks
M2     none      branches kept inside the release 1.2        global routing failed on a cell of no horizontal
                 abstract: its free areas on Metal1 to       capacity at x = 245 to 252 um, y = 418 to 425 um
                 Metal4 as blockages
M3     none      congestion allowed in global routing        routed, but 5 shapes (0.8 um2) outside the
                                                             abstract, at the output pin vias of
                                                             spare_g20_buf and spare_g38_buf, where release
                                                             1.2 had no metal
M4     none      used pins kept out of free areas (424 of    one antenna violation, Metal3 cumulative ratio
                 770 spares usable), stages up to 750 um, 5  1,890 against 200 on the active bit's third
                 buffers east of the mesh                    stage
M5     595a017   antenna bridges, dont_touch marks set       inside the abstract and clean, but the third
                 again, blockages less 0.21 um round held    stage routed 4,077 um (west along the north edge
                 wires and 2 um at the die edge              of row B to x = 109 um, then east through the
                                                             7.6 um gap between rows B and C to x = 1,683
                                                             um), 1.266 ns of transition at spare_g33_buf/A;
                                                             the electrical check of sign-off S15 failed
M6     9abdcb9   no blockages, the free-area rule dropped,   router and antenna clean, sign-off S16 passes
                 stages up to 550 um
=====  ========  ==========================================  ================================================

M5 showed that the release 1.2 abstract cannot hold the change: its free
areas leave the active bit no route round rows B and C inside the
obstructions but one of 4 mm, 1,570 um of it in the gap between two macro
rows where no spare buffer stands. M6 therefore routes freely, and the
release 1.3 hand-off set takes the release 1.2 LEF with the obstructions
of the new layout (make metal-handoff): 35 shapes of the new branches,
222 um2, lie outside the release 1.2 obstructions on Metal2 to Metal4, and
the new abstract obstructs 1,794 um2 more on Metal2, 1,102 um2 more on
Metal3 and 1,028 um2 more on Metal4. Its size, pins, pin order and pin
shapes are those of release 1.2.

6 Sign-off
==========

The whole sign-off of layout M6 at commit 9abdcb9, with the record of its
figures (signoff run signoff/kasane_rpu_metal.toml --record, run S16),
gave SIGNOFF PASS with 30 checks. Its frozen check against the release
1.2 layout passed for ports, pins, pin order, outline, base layers, clock
tree and the layers Metal5, TopMetal1, Via4 and TopVia1, and its goals
for cells_added, cells_removed, cells_moved and cells_resized (0 each)
and nets_rerouted (33, at most 40). The equivalence check proved every
register of the layout against the synthesis of the release 1.3 RTL,
with the spare flip-flops standing for its two new registers, and the
RTL check passed with no entry for them. The figures against release 1.2
(run S13) are listed below.

==========================================  =============  =============
Figure                                      S13 (1.2)      S16 (1.3)
==========================================  =============  =============
Setup slack, func_aged, slow                +0.838 ns      +0.838 ns
Hold slack, fast, aged and fresh            +0.087 ns,     +0.087 ns,
                                            +0.091 ns      +0.091 ns
Worst data transition, slow                 0.732 ns       0.748 ns
                                                           (spare_g53_mux0/S)
Placed cells                                39,525         39,525
Cell area                                   697,746 um2    697,746 um2
Wire length                                 2,605,360 um   2,609,107 um
Power, workload run                         39.20 mW       39.20 mW
Static IR drop, VDD                         0.915 mV       0.915 mV
DRC markers, 862 rules                      0              0
==========================================  =============  =============

The sign-off's workload run leaves conformal_off at 0, so its power is
that of release 1.2 with the used spares clocked as before; a workload
with layer 0 blanked was not run for power.

7 Release run
=============

Run R7 is make signoff METAL_SIGNOFF_FLAGS=--release in a fresh clone of
commit 118e27f with an empty build folder. It rebuilt releases 1.0, 1.1
and 1.2 and held their final DEFs to those of runs R3, R5 and R6, built
the release 1.3 layout bit-identical to that of S16 (final DEF sha256
9b58be5c...), and gave SIGNOFF PASS with the release bars, 30 checks and
its record check (17 of 17 figures equal to S16). make metal-checks
passed every own check and every planted fault on the same layout. The
target took 2,183 s. A first clone of commit 8f364aa stopped at the
change file, whose stamp read the release 1.2 spare-cell map before any
rule had made it in an empty build, and commit 118e27f adds that
prerequisite.

make handoff in the same clone first stopped at the release 1.0 set,
whose constraint check reads that release's sign-off report, which the
new make signoff no longer writes. After slack-only sign-offs of releases
1.0 to 1.2 (228 s), make handoff built all four sets in 3,043 s: 51, 51,
52 and 55 files. The release 1.3 set passed its model check (12 models,
24 arcs pessimistic within their listed bound) and SDC check, holds the
pin order and chain order of release 1.2 by checksum, and names in its
manifest the LEF and the 12 mode SDC as changed with their reasons.

The lines of the release 1.3 sign-off in R7 that bear on the change
were these.

::

   PASS  electrical   37 of 37 items passed, 109 s
   PASS  slack        72 of 72 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  frozen       10 of 10 items passed, 188 s
   PASS  lvs          11 of 11 items passed, 621 s
   PASS  rtl          7 of 7 items passed, 682 s
   PASS  drc          3 of 3 items passed, 756 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kasane_rpu_metal: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check is not applicable in a fresh clone outside the project's
own folder, where the lock file it compares against is not found.

Run R7A is make signoff-all with --release for every release in another
fresh clone of commit 118e27f. It gave SIGNOFF PASS for all four releases
and passed the own checks of each layout in 5,784 s.

8 Not checked and weaknesses
============================

- The worst data transition, 0.748 ns at spare_g53_mux0/S, leaves 0.052
  ns to the limit. The CTRL write strobe's wire lies 147 um from the
  nearest usable group, and no spare buffer nearer its driver was free.
- The active bit runs 2,670 um by the path round the macros through seven
  spare buffers, which use seven of the 70 spare buf_4.
- The hand-off LEF changes its obstructions (section 5), so the chip's
  routes over the block on Metal2 to Metal4 must be checked again.
- The reset value of both registers cannot be seen at the ports: after
  pix_rst_n the timing is stopped, and only a CTRL write and a COMMIT,
  which write both bits, start it again. Its hand mutant
  (tests/mutants/metal_open) survives, and make metal-mutants-open fails
  on it; the sign-off's equivalence and RTL checks hold the netlist to the
  RTL's reset values.
- A copy rejected while the timing is stopped is seen only through the
  timing staying stopped, because the later enabling copy writes the bit
  again.
- The branch ends were found by trial: tries 1 and 2 of M6 left a
  same-net spacing marker at the tap of u_parser.word0[4] and a tap out
  of the router's reach, and try 3 moved it to the next node.
