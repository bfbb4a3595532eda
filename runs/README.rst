.. ============================================================================
.. runs/README.rst
.. Table of layout runs
.. ============================================================================

==================
Kasane-RPU Runs
==================

Every run that decided something is listed below. Timing is func_aged at
the slow corner (1.08 V, 125 C) with end-of-life derates, 5 % OCV and the
setup uncertainty. Before the clock tree the clocks are ideal, so the hold
column is unrepaired and only shows the size of the repair to come.
Standard-cell area excludes the ten macros (1,360,259 um2).

======  ========  =====  ==========  =========  ========  ========  ========  =====  ============  ===========
Run     Commit    DEPTH  Stage       Instances  WNS (ns)  TNS (ns)  Hold      Over-  DRC           Cell area
                                                                    (ns)      flow   markers       (um2)
======  ========  =====  ==========  =========  ========  ========  ========  =====  ============  ===========
P1      17686b9   8      placed      36,742     +0.222    0.000     -0.534    n/a    not routed    680,540
P2      53bb3a2   4      placed      34,615     +0.507    0.000     -0.548    n/a    not routed    636,640
C1      7013c2e   4      tree        36,999     +0.775    0.000     +0.050    n/a    not routed    659,162
G1      7013c2e   4      global      37,775     +0.671    0.000     +0.072    1      not routed    667,532
                         route
S5      7013c2e   4      signed      37,767     +0.867    0.000     +0.022    n/a    0             667,543
E3      7a0fe9a   4      slew ECO    37,776     +0.859    0.000     +0.022    n/a    0             668,187
S6      7a0fe9a   4      signed      37,776     +0.859    0.000     +0.022    n/a    0             668,187
S7      e43da5c   4      signed      37,776     +0.859    0.000     +0.022    n/a    0             668,187
T1      29a6432   4      filled      37,252     +0.844    0.000     +0.055    0      0             n/a
S8      71815c5   4      signed      37,250     +0.851    0.000     +0.055    n/a    0             663,301
S9      2c91988   4      signed      37,807     +0.749    0.000     +0.061    n/a    0             671,197
S10     a13f959   4      signed      37,807     +0.749    0.000     +0.061    n/a    0             671,197
F4      9f35cac   4      signed      37,283     +0.697    0.000     +0.044    0      0             668,038
X1      none      4      timing      n/a        +0.697    0.000     +0.044    n/a    not run       n/a
X2      fd9b66d   4      timing      n/a        +0.697    0.000     +0.044    n/a    not run       n/a
X3      fd9b66d   4      timing      37,240     +0.699    0.000     +0.037    n/a    not run       667,396
R1      7a4dae6   4      signed      37,664     +0.809    0.000     +0.025    n/a    0             671,551
W1      none      4      timing      37,861     +0.728    0.000     +0.025    0      not run       673,075
W2      96ba586   4      timing      38,020     +0.803    0.000     +0.019    1      not run       674,565
R2      2d561ed   4      released    38,013     +0.803    0.000     +0.019    n/a    0             674,581
R3      9c2081a   4      released    38,013     +0.803    0.000     +0.019    n/a    0             674,581
E4      434bde4   4      ECO trial   38,023     +0.719    0.000     +0.019    n/a    0             674,897
S11     cc22b1f   4      signed      38,023     +0.789    0.000     +0.019    n/a    0             674,897
R4      52b9c3d   4      released    38,023     +0.789    0.000     +0.019    n/a    0             674,897
E5      9294892   4      ECO trial   38,023     +0.792    0.000     +0.019    n/a    not run       674,897
S12     9294892   4      signed      38,023     +0.792    0.000     +0.019    n/a    0             674,897
R5      bcefbaf   4      released    38,023     +0.792    0.000     +0.019    n/a    0             674,897
B1      none      4      spare       39,328     +0.604    0.000     +0.061    n/a    0             698,257
                         trial
B2      none      4      global      40,314     +0.601    0.000     +0.042    1      not run       704,294
                         route
B3      5ffb0ff   4      global      39,532     +0.820    0.000     +0.071    2      0             697,729
                         route
S13     5ffb0ff   4      signed      39,525     +0.838    0.000     +0.087    n/a    0             697,746
R6      e93c980   4      released    39,525     +0.838    0.000     +0.087    n/a    0             697,746
M1      fad0da9   4      metal ECO   39,525     n/a       n/a       n/a       0      0             697,746
S14     fad0da9   4      signed      39,525     +0.838    0.000     +0.087    n/a    0             697,746
M5      595a017   4      metal ECO   39,525     n/a       n/a       n/a       0      0             697,746
S15     595a017   4      electrical  39,525     n/a       n/a       n/a       n/a    not run       697,746
                         fail
M6      9abdcb9   4      metal ECO   39,525     n/a       n/a       n/a       0      0             697,746
S16     9abdcb9   4      signed      39,525     +0.838    0.000     +0.087    n/a    0             697,746
R7      118e27f   4      released    39,525     +0.838    0.000     +0.087    n/a    0             697,746
R7A     118e27f   4      released    39,525     +0.838    0.000     +0.087    n/a    0             697,746
S17     none      4      electrical  n/a        n/a       n/a       n/a       n/a    not run       n/a
                         fail
S18     none      4      trial       n/a        +0.641    0.000     +0.055    n/a    0             709,150
S20     6eaeaea   4      signed      39,883     +0.475    0.000     +0.044    n/a    0             708,389
R8      46705a5   4      released    39,888     +0.479    0.000     +0.045    n/a    0             708,416
R8A     46705a5   4      released    39,888     +0.479    0.000     +0.045    n/a    0             708,416
A1      c99acf0   4      chip trial  2 blocks   n/a       n/a       n/a       0      0 (router)    n/a
A4      6b1020e   4      chip trial  2 blocks   n/a       n/a       n/a       0      0 (router)    n/a
D1      none      4      global      39,733     +0.486    0.000     +0.021    63     not routed    703,153
                         route
D2      none      4      routing     39,940     +0.239    0.000     +0.047    9      3,546         708,059
                         stopped                                                   (router)
D3      none      4      global      40,759     -0.551    -1.267    +0.056    261    not routed    717,299
                         route
D4      none      4      global      42,020     -0.957    -24.216   +0.005    1,449  not routed    734,562
                         route
D5      none      4      global      40,269     -0.313    -1.436    +0.028    2,805  not routed    712,687
                         route
D6      none      4      global      39,379     +0.530    0.000     +0.048    1,940  not routed    700,489
                         route
D7      none      4      routed      39,849     +0.593    0.000     +0.064    1,616  0 (router)    705,493
S21     none      4      stopped     n/a        n/a       n/a       n/a       n/a    not run       n/a
T2      none      4      routed      40,169     n/a       n/a       n/a       n/a    0 (router)    707,572
S22     none      4      signed      40,169     +0.631    0.000     +0.071    n/a    0             707,572
R9      5a2c2cd   4      gatesim     40,169     +0.631    0.000     +0.071    n/a    0             707,572
                         time-out
R9B     2d4b833   4      released    40,169     +0.631    0.000     +0.071    n/a    0             707,572
R10     2d4b833   4      released    40,169     +0.631    0.000     +0.071    n/a    0             707,572
R9A     2d4b833   4      released    40,169     +0.631    0.000     +0.071    n/a    0             707,572
Q1      none      4      routed      n/a        n/a       n/a       n/a       3,682  0 (router)    n/a
Q2      none      4      routed      40,694     n/a       n/a       n/a       3,593  0 (router)    718,479
S23     none      4      signed      40,694     +0.431    0.000     +0.065    n/a    0             718,479
S24     e3aafb9   4      signed      40,694     +0.431    0.000     +0.065    n/a    0             718,479
R11     a915b41   4      signed      40,694     +0.431    0.000     +0.065    n/a    0             718,479
S25     52467da   4      function    n/a        n/a       n/a       n/a       n/a    not run       n/a
======  ========  =====  ==========  =========  ========  ========  ========  =====  ============  ===========

A1 and A4 are the chip-level pin-access trials of the release 1.4 and
release 2.0 cover abstracts (runs/chip_trial.rst): two copies of the
block, 272 nets, routed with no violation and no open pin; A4 ran in
make compact-handoff in the working build. D1 to D7 are the floorplan trials of release
2.0 and T2 its final layout (runs/compact.rst), made from the working
build with the flow then uncommitted and committed in 9d44629. D1 to D7
give timing and overflow after the repairs on global routes, before the
clock tree's final timing, and D2 was stopped in detailed routing. S21 is
the whole sign-off of D7, stopped after 28 passing checks, and S22 the
whole sign-off of T2 that recorded the figures of release 2.0. R9 is
the first release run of release 2.0 (make signoff in a fresh clone),
whose sign-off failed only its gate-level check by a time-out. R9B is the
whole sign-off with --release in the same clone at 2d4b833, which gives
the tools twice their time, and R10 the release run of 2d4b833 in a
fresh clone. R9A is make signoff-all of all six releases in a fresh clone
of 5a2c2cd brought to 2d4b833 before its release 2.0 steps. R9, R9B, R10
and R9A ran beside the lock, and their release 2.0 layout is that of S22
bit for bit.

Q1 and Q2 are the layouts of release 2.1 (runs/fix_change.rst) from the
working build, Q1 with the placer's pins, which failed the frozen pins
check, and Q2 with the pins at their release 2.0 places. S23 is the whole
sign-off of Q2 before the release 2.1 testbench additions, which failed
its mutants and record checks, and S24 the whole sign-off of Q2 with them
at the content of commit e3aafb9, which recorded the figures of release
2.1. R11 is the release run of release 2.1 (make signoff in a fresh clone
beside the lock), whose release 2.1 layout is that of Q2 bit for bit; its
sign-off passed with the release bars, and make signoff failed only on
the hand mutants of the flow control, which commit 52467da answers. S25
is the sign-off's function checks (design, bench, coverage, mutants and
gate-level runs) at 52467da on the same layout, and U3 the hand mutants
at that commit (runs/fix_change.rst, section 5).

The records below give the cause and effect of each decision.

- placement_depth.rst: the pose-history depth set from the placed
  instance count, the outline derived from it, and the placed timing and
  SRAM read paths (runs P1 and P2).
- routed_signoff.rst: clock trees, routing and the whole sign-off runs on
  the routed layout (runs C1, G1 and S1 to S5).
- eco_slew.rst: the slew ECO on the routed layout (runs E1 to E3), the
  whole sign-off run S6 on its layout, and the fixes at the cause of the
  slew misses (runs F1 to F4).
- rebuild_release.rst: the clean rebuild R1 with its stage times, the
  stage stamps that missed the constraints, the trunk nets narrowed at
  their pins and the padding that cured it (runs W1 and W2), and the
  release runs R2 and R3.
- signoff_s7.rst: make signoff from the filled layout, the first SIGNOFF
  PASS of the command, and the own checks on the same layout (run S7).
- clock_trunk.rst: the clock trunks moved onto their layers and the
  planned route, and the whole runs on them (runs T1, S8 and S9).
- mutants_yosys.rst: the mutation check's reading of a part-select write,
  the tests added for its survivors, the proofs of two of the four that
  remain (one by the equivalence checker, one by a miter with
  k-induction), and the limits of the other two.
- timing_exceptions.rst: the endpoints that each timing exception covers,
  the resets held high in shift, and the timing of the constraints on the
  main build's layout and on a layout made with them (runs X1 to X3).
- eco_sync.rst: the sync polarity ECO of release 1.1 on the routed
  layout of release 1.0, its trial layouts, its sign-off and the timing of
  the endpoints that it touched, the layout stage that holds every other
  wire, and the hand-off LEF (runs E4, S11, R4, E5, S12 and R5).
- spare_cells.rst: the spare-cell layout of release 1.2, its groups and
  reach, its builds against release 1.0 at the same stages, its sign-off
  and hand-off, and what went unchecked (runs B1 to B3, S13 and R6).
- views_v1.rst: the hand-off views with derates in every model arc, the
  model check against flat timing and the SDC check against the
  sign-off's slack (run V1).
- metal_change.rst: the metal-only change of release 1.3 from the
  release 1.2 spare cells, its six layouts (runs M1 to M6), the abstract
  that could not hold it, its trial and record sign-offs (S14 to S16)
  and the release runs R7 and R7A.
- power_change.rst: the band-read gating of release 1.4, its mutants on
  the patched RTL before layout (runs U1 and U2), the bank check and the
  read rate of each bank, the gate-open build (O1), its six layouts (L1
  to L6), the trial and record sign-offs (S17 to S20) and the release
  runs R8 and R8A.
- chip_trial.rst: the chip-level pin-access trial of the release 1.4
  cover abstract (A1) with its planted faults (A2, A3), and of the
  release 2.0 abstract (A4).
- compact.rst: the floorplan trials of release 2.0 (D1 to D7), its final
  layout T2, its sign-offs S21 and S22, and the release runs.
- fix_change.rst: the held FIX beat of release 2.1, the runs that fail on
  release 2.0, its constraints, its layouts Q1 and Q2, the sign-offs S23
  and S24, the hand mutants of the flow control (U3), the release run
  R11 and the function checks S25.

Runs C1 and G1 are timed by the flow at its own estimates, with hold at
the fast corner, aged, and overflow as the global router's count of edges
short of tracks. Runs S5 to S10 are whole sign-off runs, extracted and
timed by the sign-off command, and the E3 row gives the figures of S6, which
read its layout. Run T1 gives the sign-off's slack on its layout. Run S9 is
the one recorded in runs/signoff.csv, but for the timing figures, which run
X3 recorded. The F4 row gives the whole sign-off run of make signoff at
commit d9c83bb, which rebuilt the layout of F4 with the same global route
and ECO log lines. That run passed every check but the record, which then
held the 28,044 excepted endpoints of S9 against the 28,048 of the new
layout, and the own checks passed on it. Runs X1 to X3 are the sign-off's
timing and crossing checks alone. X1 and X2 timed the layout of the main
build at commit d9c83bb, X1 with uncommitted constraints that failed the
sdc check.

Runs R1 to R3 are whole make signoff runs in a fresh clone with an empty
build folder, R2 and R3 with the release bars. R3 is the release run of
Release 1.0, and its layout and figures equal those of R2. R1 recorded its figures in
runs/signoff.csv, and R2 was judged against them. W1 and W2 are trial
layouts from the flow with the sign-off's slack, electrical and clocks
checks alone; their instance and area figures are the flow's count at
global route, and the overflow column its count of edges over capacity.
W2 was made from the content of commit 96ba586 in a reused build folder,
and its final DEF is bit-identical to that of R2.

Runs E4, S11 and R4 are layouts of release 1.1, made by the first ECO
stage from the layout of release 1.0. E4 is a trial with the sign-off's
checks but the function group; S11 is the whole sign-off run that recorded
the figures of release 1.1 in runs/signoff.csv; R4 is the release run of
both releases in a fresh clone, whose release 1.0 layout is bit-identical
to that of R3 and whose row gives its release 1.1 figures. Both sign-off
runs of R4 passed with the release bars, and its make eco-handoff built
the release 1.1 set but failed its LEF comparison with release 1.0
(eco_sync.rst, section 6).

Runs E5, S12 and R5 are layouts of release 1.1 made by the four-step stage
that holds every other wire. E5 is a trial with the sign-off's frozen,
slack, electrical and routing checks and the own checks; S12 is the whole
sign-off run that recorded the figures of release 1.1 again, on the layout
of E5; R5 is the release run of both releases in a fresh clone, whose row
gives its release 1.1 figures.

Runs B1 to B3, S13 and R6 are layouts of release 1.2. B1 is a trial with
73 groups, whose row gives the whole sign-off command on a copy of its
layout (clocks failed at the typical corner, and record, which had no row
for a trial). B2 has the 70 groups of the weighted cover, and B3 adds the
leaf sizing of the release 1.2 clock settings; their rows give the flow's
figures at global route. S13 is the whole sign-off of the B3 layout that
recorded the figures of release 1.2, and R6 is the release run of all
three releases in a fresh clone, whose row gives its release 1.2 figures.
M1 to M6 are the layouts of the release 1.3 change on the release 1.2
layout; their timing columns are left to the sign-offs. S14 and S16 are
the whole sign-offs of M1 and M6, S16 the one that recorded the figures
of release 1.3, and S15 the trial of M5 that failed its transition
check. R7 is the release run of release 1.3 and R7A that of all four
releases, both in fresh clones.

Runs S17 to S20 and R8 are layouts of release 1.4 (runs L1 to L6 of
power_change.rst). S17 and S18 are trial sign-offs of L1 and L2 from the
working build, with uncommitted flow changes; S18's row gives the figures
line of its sign-off, which has no instance count. S20 is the whole
sign-off of L4 that recorded the figures of release 1.4, with the
testbench additions then uncommitted and committed in b77c7d3. R8 is the
release run of release 1.4 in a fresh clone, on layout L6, and R8A that
of all five releases.
