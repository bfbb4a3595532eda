.. ============================================================================
.. design_review.rst
.. Review findings on the plan, with fixes and tests
.. ============================================================================

=============================
Kasane-RPU Design Review
=============================

The plan of record was reviewed before design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. Every fault that could be shown with a failing case is listed
below with its severity, the fix adopted or the reason for none, and the test
or run that covers it. Findings R11 to R15 come from a second review of the
plan. R13 to R15 are its cases of the previous frame's rows after a stream
error, the first packet after a reset and a V_ACTIVE below 1024. A
testbench run marked as passing passed in the sign-off of run R2 on the
RTL, and on the synthesized and final netlists from four start states, and
again in the release run R3, which rebuilt the same layout.
Where no run covers a case, the row says so.

1 Findings
==========

The findings are listed below. Sections named in the table are those of the
Kasane-RPU Design Specification unless another document is named.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Taps outside the source row read other slots. At line 500 (slot 20) a
       tap at u = 1279.25 reads address 440, which is word 0 of row 502. A tap
       at u = -2.5 reads word 79 of slot s - 2. Slots 22 and 23 read the
       unwritten address 480, so px_data is unknown at x = 1279 even at
       identity. Row -5 on line 0 reads row 1003 of the previous frame.
     - high
     - A valid bit for each tap from its column, its row, the window and the
       slot tag. A masked tap reads 0 through a multiplexer, the word index is
       clamped to 0 to 79, and a bank whose taps are all masked is not enabled
       (section 4.1).
     - +test=edges +full at u = -0.25, 1279.25 and 1280.5, v = -0.5 on line
       0 and 1023.5 on line 1023, and identity at x = 1279, with no unknown
       on px_data (passes), and the project's four-state reset check (passes,
       run R2)
   * - R2
     - Slot contents were not tracked. After pix_rst_n alone at line 600,
       line 0 shows the 24 old rows repeated down the screen. A half-filled
       slot shows pixels 0 to 799 of row 512 beside pixels 800 to 1279 of
       row 488.
     - high
     - A row tag and a valid bit for each of the 2 x 24 slots, cleared by
       pix_rst_n. A row's first beat sets the tag and clears the valid bit,
       and beat 80 with fs_tlast sets it (section 4.1).
     - +test=pix_reset, then the next frame against the model, and the
       underrun cases of +test=fill_errors (passes)
   * - R3
     - Band-fill framing had no bound and no resynchronization. The tail of a
       late row is taken as the next row, so every later row lands one slot
       late or the layers swap. An 81st beat writes word 0 of slot s + 2. A
       reader running ahead overwrites rows 1008 to 1019, still shown, with
       rows 0 to 11 of the next frame.
     - high
     - Only words 0 to 79 are written, and fs_tlast must come with word 79.
       A short or long row, or a window closing mid-row, is an error that
       leaves the slot invalid and drains the fill to the next frame start.
       Windows open only for rows 0 to 1023, and a header is taken only in
       the preload window.
     - +test=fill_errors with a stall past the window, a short row, a long
       row and an early fs_tuser, each checked for the transparent slot and
       the recovery at the next frame (passes)
   * - R4
     - A reset of one domain left the parser mid-packet. With a MESH header
       and node 0 consumed, sns_rst_n dropped the rest, and the next IMU
       packet was written into mesh nodes. Clearing the pixel-side pointer
       asynchronously while the parser ran could show a stale entry. A mesh
       write to row j = 30 aliased onto node (3, 0).
     - high
     - Each FIFO side and the parser are reset by their own reset combined
       with the other domain's (section 6.1). After a reset the parser
       discards up to sns_tlast. A header needs the sync field and a listed
       type, the length is checked at sns_tlast, a bad packet is dropped
       whole, configuration acts only at a good last beat, and mesh writes
       out of range are dropped.
     - +test=pix_reset and +test=sns_reset in the middle of a MESH packet,
       +test=reset_min, +test=packets, with the mesh and the configuration
       compared with the model after each (passes)
   * - R5
     - DEPTH entries at 2 ms covered only (DEPTH - 1) x 2 ms. With DEPTH = 8
       a 15 ms fix arriving 0.5 ms after a push had no entry old enough, and
       a 16 ms fix never had one. Alignment to the nearest entry was up to
       1 ms off, and two fixes in flight were corrected twice.
     - medium
     - DEPTH + 1 entries with stamps and valid bits, linear interpolation
       between the bracketing points, a separate correction offset, fixes
       older than the history dropped, and the first fix seeding the offset
       with the conformal layer transparent until then (section 12.7).
     - +test=fusion, with fixes at DEPTH x 2 ms latency at several arrival
       phases, a fix older than the history, two fixes in flight, and
       pix_rst_n followed by the first fix (passes)
   * - R6
     - Line work was fixed at absolute blanking cycles while the timing is
       configurable. H_TOTAL = 1560 started the pipeline 28 cycles late, and
       a restart moved earlier met fill writes on the single-port banks. A
       timing change split over a frame start ran one frame on mixed values.
       A mesh load in active video tore the frame.
     - medium
     - Only legal timing sets are copied, and any other is rejected whole
       with the old timing kept. Line work is placed relative to the end of
       blanking. The staged registers are copied at frame start after a
       COMMIT. Mesh writes take effect at once, so the host loads the mesh in
       vertical blanking.
     - +test=timing with H_TOTAL = 1600 and a longer line, an illegal set, a
       commit split across a frame start and a mesh load in vertical
       blanking (passes)
   * - R7
     - The SRAM's own input register made the pipeline one stage longer than
       its table, so the stated spare cycle did not exist.
     - low
     - The P2 registers drive the macro pins and the macro's register is P3.
       px_data follows the accumulators by 10 cycles, and px_de, px_hsync and
       px_vsync are delayed by the same depth (section 3).
     - +test=workload and every other run, which compare px_data, px_de,
       px_hsync and px_vsync with the model in every cycle (passes)
   * - R8
     - The pin total was given as 138, while the port table gives 136.
     - low
     - 136 signal pins, 103 on the west edge, 11 on the east edge and 22 on
       the south edge (section 9.5).
     - Floorplan check, pin sides and counts, in CI on the placed design and
       in make signoff on the final layout (passes in run R2 with 103, 11
       and 22 pins)
   * - R9
     - The SRAM access was quoted at 8 ps of clock slew and a light load. At
       0.3 ns and 15 fF it is 6.53 ns (7.27 ns aged), and at the 0.45 ns clock
       limit and 64 fF it is 7.43 ns aged.
     - low
     - The access is quoted at the tree's slew. The A_DOUT load is held to
       about 15 fF with the capture flip-flop within about 50 um, A_CLK is
       held near 0.3 ns, and useful skew on the macro clocks is kept in
       reserve (section 12.1).
     - Placed and routed timing of the A_DOUT paths at the slow corner,
       aged, recorded in the run records. Placed run P2 gave +0.855 ns with
       ideal clocks. The sign-off of run R2 gave +0.803 ns from A_DOUT[63]
       of u_bank_l0_r0_w1, the worst setup path of func_aged at the slow
       corner, with at most 8.2 fF on an A_DOUT pin
   * - R10
     - The block was given the whole 2 % IR-drop limit, while the chip's
       TopMetal2 grid adds its own drop. 5 mV more would give 2.46 %.
     - medium, no change
     - None. The 2 % per rail is the block's own target in the statement of
       work, measured from its TopMetal1 pins, and the project has one level.
       The chip grid's budget is stated apart from it in the Kasane-RPU
       Integration Notes, section 3.2.
     - The sign-off's ir check at the slow corner, fed at the crossings with
       the chip's TopMetal2 straps (run R2: VDD 0.808 mV, 0.075 %, and VSS
       0.688 mV, 0.064 %)
   * - R11
     - A fill window that closes between rows swaps the layers or shifts the
       image without an error. In the window for row 500 the reader delivers
       layer 0 and then stalls. Layer 1's first beat comes after the window
       has closed, and the next window takes it as layer 0 of row 501. A
       window with no beats shifts both layers.
     - high
     - Every window that closes before both rows have ended with fs_tlast is
       an error, a window with no beats included. Rows not completed stay
       invalid and the fill drains to the next frame start (Kasane-RPU
       Interface Specification, section 8.2).
     - +test=fill_errors (passes)
   * - R12
     - A reset of the sensor domain alone can corrupt configuration registers
       or mesh nodes in the running pixel domain. Asserted asynchronously
       through a reset synchronizer, it clears the parser's flip-flops inside
       the setup window of the mesh macro or of the configuration registers.
       With the assertion sampled through two flip-flops instead, the cleared
       write pointer, crossing a synchronizer just as long, can arrive first,
       so the FIFO looks non-empty and a stale beat is written.
     - high
     - sns_rst_n reaches the pixel domain only as a synchronous clear that
       blocks FIFO reads and parser writes, and the write pointer's
       synchronizer has one stage more than the clear's, so the clear
       arrives first (Kasane-RPU Interface Specification, section 2, and
       section 6.1).
     - +test=sns_reset with a sweep of the assertion time, +test=reset_min
       (both pass). Simulation shows no metastability, so the order of the
       clear and the pointer rests on the argument of section 6.1.
   * - R13
     - After a stream error the previous frame's rows show again. The plan
       cleared a slot's tag and valid bit only at pix_rst_n and at a row's
       first beat, and an error drains the fill to the next frame start. If
       the header of frame N + 1 is cut, the slots still hold rows 1000 to
       1023 of frame N, valid and tagged, so lines 988 to 1023 of frame
       N + 1 show frame N's rows at frame N + 1's pose instead of being
       transparent.
     - high
     - Every valid bit of both layers is cleared at every frame start, at
       the end of line V_ACTIVE - 1, as well as by pix_rst_n. A slot is
       valid only for a row completed with fs_tlast in the current frame
       (section 4.1, and Kasane-RPU Interface Specification, section 8.2).
     - +test=fill_errors, with a header cut by fs_tlast on its first beat,
       a short row 5 in the next frame, and rows 29 and 42 cut in a 44-line
       frame, where the rows reuse the slots of earlier rows of the same
       frame, each frame compared with the model (passes)
   * - R14
     - The first packet after a reset is lost. After either reset the parser
       discards beats up to the next sns_tlast (R4), because it cannot tell
       a new packet from the tail of a cut one. A host that starts cleanly
       loses its first packet without an error. After pix_rst_n the first
       CONFIG write of a bring-up (for example H_TOTAL = 1800) is dropped,
       and the COMMIT that follows copies a legal set with the reset value
       1600.
     - medium
     - The discard stays. The parser starts in its discard state after its
       reset or the sensor clear and leaves it only at a beat with
       sns_tlast. The host sends one NOP packet after a reset of either
       domain before the first packet that matters, and the single beat
       0xA500_0000 with sns_tlast ends the discard (Kasane-RPU Interface
       Specification, section 2, and Kasane-RPU Integration Notes, section
       6.3).
     - +test=sns_reset, +test=pix_reset, +test=reset_min and +test=random
       offer a three-beat IMU packet during the reset and in the first cycle
       after it, check that it is discarded, and then send a NOP before the
       next packet (passes)
   * - R15
     - A V_ACTIVE below 1024 stops the band fill. The plan opened fill
       windows for rows 0 to 1023 and took the next header only after line
       1023. With V_ACTIVE = 480 and V_TOTAL = 500, a legal timing, line
       1023 never comes, so no header is taken after the first frame and
       every later frame is transparent, and the fill waits for rows 480 to
       1023, which the reader never sends.
     - high
     - Every frame event follows V_ACTIVE and V_TOTAL. Frame start is H = 0
       of line V_ACTIVE, the preload window runs from frame start to
       H = H_TOTAL - 21 of line V_TOTAL - 1, the fill window of line V
       carries row V + 13 for V = 0 to V_ACTIVE - 14, and the fill takes
       rows up to V_ACTIVE - 1 only. A tap row at or after V_ACTIVE is never
       written in the frame, so its slot is invalid or holds another row's
       tag and the tap reads 0. V_ACTIVE is legal from 16 to 1024, with
       V_TOTAL at least V_ACTIVE + 4 for the preload (Kasane-RPU Interface
       Specification, sections 3.2, 5.2 and 7.3).
     - Every sign-off run but +test=edges +full runs at V_ACTIVE = 16 to 44,
       and +test=timing changes V_ACTIVE between 16 and 20 and rejects 15
       (passes). Taps at v = V_ACTIVE - 0.5 on the last line are checked in
       the sign-off only at V_ACTIVE = 1024. The 48-line form of
       +test=edges checks them below 1024, but it is not one of the
       sign-off's runs and was not run for the final design.

2 Parts Found Sound
===================

The reviews also worked cases through these parts and found no fault: the
slot and address map with the wrap from slot 23 to slot 0, the mesh map with
its edge cells, the IMU path within its 16 cycles, the fill of 160 words
within its window, the FIFO depth against its round trip, angle differences
modulo 2^24, the SRAM tie-offs, the outline and the keep-out, the layer
directions of the trunks and straps, hold into the SRAM inputs, and the
band-macro power.

3 Changes After the First Full Pass
===================================

The changes below were made to the plan after the first full pass of the
flow. They change no unit, pipeline, memory, clock or partition, so they
were not reviewed again. Each is listed with its reason and the runs behind
it.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Change
     - Reason
     - Runs
   * - The sns_clk trunk follows the placed sensor-link input stage. It
       climbs the spine to channel 1 and turns west to the input stage at
       the east end of that channel, instead of running west along channel
       2. The trunk rules
       stay: Metal5 and TopMetal1 at double width from the root to the last
       buffer level, no transition violation, skew and insertion delay
       within their limits (Kasane-RPU Design Specification, section 10).
     - The statement of work does not ask for the route along channel 2,
       the sensor-link budgets (10 ns of 20 ns) do not need the input stage
       at the west edge, and the two placements that held it there cost
       placed timing or routing.
     - N1 and N2 of the clock trunk record, S9, F4 and R2 (the trunk check
       passes on all three layouts)
   * - The size is stated against the statement of work's estimate of
       31,000 instances: 27,816 synthesized cells, 34,615 placed before the
       clock tree and 38,013 in the final layout of run R2, all at DEPTH 4.
       The final layouts of runs S9 and F4 held 37,807 and 37,283.
     - DEPTH is at its lowest allowed value, and nothing is padded or cut.
       Placement adds the per-pin SRAM tie cells and its buffers
       (Kasane-RPU Design Specification, section 12.7).
     - P1, P2, S9, F4, R2
   * - The outline frozen at RTL freeze (die 2415.36 x 1519.56 um,
       3,670,284 um2) is a goal of the sign-off limits, a die area of at
       most 3,670,300 um2.
     - The statement of work fixes the outline at RTL freeze.
     - The goals check of the sign-off of run R2 passed at 3,670,284 um2
       (Kasane-RPU Design Specification, section 14).

4 Review of Release 1.1
=======================

The sync polarity change of release 1.1 (Kasane-RPU Design Specification,
section 15) changes the output path, the configuration registers, the
clock tree and the scan chains of a signed-off layout, so its plan was
reviewed in the same way before the ECO was made. The cases that were
worked through it are listed below. Sections named in the table are those
of the Kasane-RPU Interface Specification unless another document is
named. Run S12 is the whole sign-off of release 1.1 that recorded its
figures and run R5 the release run of both releases, both with the patched
testbench on the patched RTL and on the synthesized and ECO netlists.
Case R21 was added after run R4, whose layout showed it.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R16
     - A polarity copy where a sync interval touches the frame start. With
       vsync_start = V_ACTIVE, a copy that changes vsync_low leaves the
       frame-start cycle at the level of the cycle before it, so the panel
       sees no leading vsync edge. With hsync_end = H_TOTAL in the old set,
       a copy that changes hsync_low removes the trailing hsync edge of the
       last old line.
     - medium
     - No change to the logic, since the levels follow the stated formula
       in every cycle. Section 3.3 gives the level of the last cycle before
       and of the frame-start cycle for each sync, and so where a copy makes
       or removes an edge, with both examples.
     - +test=timing: six copies at frame starts with vsync_start = V_ACTIVE
       and hsync_end = H_TOTAL, with and without a polarity change, each
       checked in both cycles (passes, runs S12 and R5)
   * - R17
     - The reroute of an ECO moves untouched nets. In the first ECO stage
       (runs S12 and R5) the detailed router moved 291 nets for 28 touched
       ones, pushed one trunk net off its layers, and the trunk reroute
       then routed 84 clock nets again around it. A slew or trunk miss left
       by that would reach sign-off unseen.
     - medium
     - The routing step holds every wire but those of the touched nets and
       of the nets in the way of new cells, so no trunk or clock-tree net
       is rerouted; the extraction and slew repair rounds of release 1.0
       still run after the ECO, and the own trunk and clock checks run on
       the layout of release 1.1.
     - The sign-off's frozen check (63 nets rerouted, none of the tree),
       the ECO's first slew round with no net over the aim, and the trunk,
       clock and electrical checks on the layout of release 1.1 (runs S12
       and R5)
   * - R18
     - The staged bits and the fanout limit. A new clock gate for the
       staged bits would add a clock branch, and a new sink on a leaf that
       already drives eight pins breaks the kit's fanout limit of 8 on the
       clock tree.
     - high
     - The staged bits are enable flip-flops on the free-running pix_clk
       with a hold multiplexer, as staged_enable, and the active bits sit
       on the existing clock gate of the copy. Each new flop joins the
       nearest leaf that drives fewer than eight pins and is placed beside
       that leaf's driver, so no clock cell is added.
     - The frozen check of the sign-off (four sinks added, no clock cell),
       its electrical check (fanout) and the own clock check of skew,
       insertion delay and transition (runs S12 and R5)
   * - R19
     - Chain balance, stitch record and hand-off order. Four new scan
       flip-flops on one chain make it four longer than the others, and a
       chain order file written before the ECO no longer matches the
       netlist, so a tester shifts the wrong bits.
     - high
     - One new flop on each of chains 1 to 4, which held 788, 789, 789 and
       788, so the pix_clk chains hold 789 or 790. The ECO writes the
       stitch record and the chain order together, and the hand-off set of
       release 1.1 carries that order.
     - The own scan check on the ECO netlist shifts every chain and
       compares every flop's place with the new order (passes, runs S12 and
       R5), and the hand-off manifest of run R5
   * - R20
     - Sync levels at reset on an active-low panel. Both syncs are 0 while
       pix_rst_n is low and until the first copy, which such a panel reads
       as both syncs asserted.
     - medium
     - No change to the port registers, whose reset value is that of
       release 1.0. Section 3.3 states the levels and the start-up order
       that avoids the asserted state: commit the polarity with enable at
       0, which sets the idle levels at once, then commit enable. The
       same holds after every pix_rst_n.
     - +test=pix_reset: both syncs 0 from each assertion until the first
       copy, then the polarity set again (passes, runs S12 and R5), and the
       own four-state reset check on the patched RTL and the ECO netlist
   * - R21
     - The hand-off LEF after an ECO. A new or moved wire outside the
       obstructions of the released abstract lets the chip's router put
       its own wire there, a short that only a full-chip check would show;
       a LEF written anew from the ECO layout makes the chip take a new
       abstract for a late change.
     - high
     - The ECO keeps its new cells off the abstract's free areas on Metal2
       and Metal3, blocks its free areas on Metal1 to Metal5 while it
       routes, and holds every other wire. The release 1.0 LEF is handed
       off again once every shape of the new layout, signal vias included,
       is found inside its obstructions and pins.
     - make check-abstract on the layout of release 1.1 (passes, runs S12
       and R5; failed with 42 shapes in run R4), make check-abstract-fault
       (three planted faults), and the LEF and pin order checksums of the
       two hand-off sets (run R5)

5 Review of Release 1.2
=======================

The spare-cell provision of release 1.2 (Kasane-RPU Design Specification,
section 16) adds cells to the scan chains and the clock tree of a new
layout of the release 1.1 function, so its plan was reviewed before the
flow was written. The cases that were worked through it are listed below.
Sections named in the table are those of the Kasane-RPU Design
Specification. Run S13 is the whole sign-off of release 1.2 that recorded
its figures, and run R6 the release run of all three releases in a fresh
clone.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A spare scan flip-flop with SCE open. The scan swap connects SCE to
       scan_en only on the flip-flops that it swaps, and the stitch wires
       only SCD and Q. A spare sg13g2_sdfrbpq_1 created after the swap
       keeps SCE open, so in shift its multiplexer gives X wherever SCD
       differs from the tied D, and every later bit of its chain
       mismatches. With about 50 groups along the chains every chain fails
       the scan shift check, and the floorplan check's chain trace (SCD to
       Q) does not see it.
     - high
     - The spare stage connects SCE of each spare flip-flop to scan_en when
       it creates the cell, as the swap does for every other flip-flop
       (section 16.2). The spare-cell check includes SCE on scan_en.
     - The own scan shift check through all eight chains with the 140
       spare flip-flops in them, and the spare-cell check with its planted
       spare whose SCE is open (make check-spare-fault)
   * - S2
     - Placement's tie repair splits ties. It split the ten tie cells of
       synthesis into 1,880, one per tied pin. Run before global placement
       it would split each group's ties into about 30 cells with tool-made
       names outside the group, and the contents and name checks and a
       later spare* exception would fail. The plan also counted 15 cells
       where its list held 14, and 5 ties where 4 serve.
     - medium
     - The spare gates, their ties and the tie nets are dont_touch from
       creation to the final database, the spare flip-flops not, because
       the tree builder must connect them. The list and its counts are
       corrected to 15 cells with the second mux2 of S5, 31 tied pins and
       4 ties (section 16.1).
     - The spare-cell check on the final layout (contents, names, tie nets
       and the dont_touch marks of the final database), and its planted
       fault of a group with a missing cell
   * - S3
     - The sns_clk spare chosen too early. The plan put one group on
       sns_clk, chosen before global placement, while the sensor-link input
       stage settles where placement puts it, and sns_clk registers also
       stand on the channel-2 tap far from it. A metal-only change to an
       sns_clk register would find only pix_clk spares within reach and
       need a new crossing.
     - medium
     - The spare clock pins are connected by query after global placement.
       dff0 of each group within 200 um of a placed sns_clk register goes
       on sns_clk (8 groups in the release 1.2 layout), and the reach is
       measured for each domain. The sns_clk trunk follows the placed stage
       under the rules of section 10.
     - The spare-cell check's reach figure for each domain and its domain
       rule on the final layout, and the own clock and trunk checks on the
       release 1.2 layout
   * - S4
     - The pin placer runs again. The release 1.0 floorplan lets the pin
       placer choose the order within each edge region (fs_tdata[63], [28],
       [59] on the west edge). Release 1.1 never ran it again, but release
       1.2 runs it on a new netlist, and any permutation fails the frozen
       pins and pin order check and the pin checksum, found only at the end
       of a full build.
     - medium
     - Every signal pin is placed at its release 1.1 place, read by a
       script from the release 1.1 layout, in a stage of its own after the
       floorplan (section 16.6).
     - The frozen pins and pin order check of the release 1.2 sign-off, the
       pin checksum of the hand-off set, and make check-pin-places, which
       holds the copy of the pin places that CI reads to the release 1.1
       layout
   * - S5
     - Two groups hold the release 1.1 change in 10 cells, the plan said.
       Its two active bits sit on a gated leaf, while spare flip-flops sit
       on free-running leaves, so each needs a hold multiplexer, 12 cells
       in all. With clock gating throughout, every spare flip-flop put to
       use needs one.
     - low
     - Each group has two mux2, and the worked example is stated with 12
       cells (section 16.4).
     - The specification's worked example; the next release's metal-only
       change is the test of the provision


6 Review of Release 1.3
=======================

Release 1.3 adds conformal-layer blanking as the first metal-only change
made from the spare cells of release 1.2 (Kasane-RPU Design Specification,
section 17). Its plan was reviewed against the release 1.2 layout and the
release 1.1 change flow before the change was written, and its layout
work found one more case. All are listed below. Sections named in the
table are those of the Kasane-RPU Design Specification.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - A rejected copy loses the safety command. With conformal_off copied
       by the active clock gate like the rest of the set, a CTRL write with
       conformal_off and a COMMIT that meet an illegal staged set (V_TOTAL
       = 1025 with V_ACTIVE = 1024, left by an earlier packet) reach the
       frame start with copy_due at 1 and timing_legal at 0.
       commit_pending clears, the active bit stays 0 and layer 0 stays on
       the screen, and the host has no readback to see it.
     - high
     - conformal_off is copied by every COMMIT at its copy time (copy_due),
       also when the rest of the set is rejected. Its active register is an
       enable flip-flop on copy_due on the free-running clock, in the RTL
       and in the spare cells. pix_rst_n clears it and the host commits it
       again after a reset (section 17.1 and the interface specification,
       section 3.4).
     - The testbench run conformal_illegal, with the timing running and
       with it stopped, and the hand mutant that copies the bit on the
       legal copy alone (make metal-mutants)
   * - M2
     - A used group leaves its area without a spare flip-flop. The groups
       are a minimal cover, so taking both flip-flops of the group nearest
       u_config leaves registers there more than 200 um from a pix_clk
       spare flip-flop, and a reach figure that counts used flip-flops
       would not show it. The plan also took every spare flip-flop for a
       pix_clk one, which dff0 of the eight sns_clk groups is not.
     - medium
     - The two flip-flops come from two groups, one each, and only from
       groups whose two flip-flops are both on pix_clk. The spare-cell
       check reads the change file and measures the reach over the unused
       spares alone for each domain, and the spare-cell map of the hand-off
       set records it.
     - The spare-cell check on the release 1.3 layout with its planted
       faults (both flip-flops of one group used, a used pin left on its
       tie, an unused gate joined to a net), and the hold slack through the
       staged-to-active net between the two groups (make metal-paths)
   * - M3
     - A touched net loses its wire. The release 1.1 change steps remove
       the whole wire of a net that loses a pin and route every touched net
       again (in release 1.1, net13590 lost its only Metal5 shape).
       seeded runs on Metal5 from its driver to ls_visible; cutting
       ls_visible/D from it and routing it again under Metal4 would detour,
       and changing its Metal5 shape would change a frozen mask.
     - medium
     - A touched net keeps every shape that it has. A cut pin loses only
       its stub, the wire pieces and vias up to Via3 that serve it alone,
       and only new branches are routed, at Metal4 or below, each ending
       on a node of the net's kept wire (section 17.4).
     - The kept-wire check with its planted touched net on Metal5 and its
       planted lost Metal5 wire (make check-metal-keep-fault), the mask
       list of the release 1.2 and 1.3 GDS with its planted fault (make
       check-masks-fault), and the sign-off's frozen check of the layers
       from Metal5 up
   * - M4
     - The configuration moved channels. The plan took u_config and
       u_line_setup to stand in channel 2, as in releases 1.0 and 1.1, so
       that no new net crosses a macro row. In the release 1.2 layout the
       registers of u_config stand in channel 1 (commit_pending at
       y = 1108 um) and ls_visible in channel 2 (y = 491 um), so the active
       bit must reach the gate before ls_visible round rows B and C at
       Metal4 or below, 2,670 um by the path round the macros.
     - medium
     - The change file drives that net through a chain of seven spare
       buf_4, one from each group along the path, each stage at most
       550 um by the path round the macros (section 17.3). The cost is
       seven of the 70 spare buffers.
     - The transition and setup checks of the sign-off on the release 1.3
       layout, and the slack through each stage of the chain against
       release 1.2 (make metal-paths)


7 Review of Release 1.4
=======================

Release 1.4 gates the band reads in a new layout of the release 1.3
function (Kasane-RPU Design Specification, section 18). Its plan was
reviewed against the RTL of the band banks, sampler, fill and macro
wrapper, the macro's datasheet, model and Liberty, and the sign-off's
power and mutation checks before the change was written. The gating was
found to return the right word at line starts, fills, frame starts,
window moves, masked taps, blanked frames, resets and scan_en, with a
whole cycle for its compare. The cases that changed the plan are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The cover abstract hides the keep-out and the chip's routes. An
       obstruction of Metal1 to TopMetal1 over the whole block takes in
       the north-east keep-out, where the chip places its aging-monitor
       ring oscillators and which the integration notes promise free of
       any LEF shape. The chip's routes over the block below TopMetal2,
       for which the earlier abstracts left room, would also become
       violations without notice.
     - high
     - The cover leaves the keep-out square free on every layer and the
       pins open, and the integration notes state the change of contract:
       the chip routes over the block on TopMetal2 alone, and its earlier
       routes below TopMetal2 must move (Kasane-RPU Integration Notes,
       section 12).
     - The cover check on the release 1.4 LEF and layout (make
       check-cover: every layout shape inside an obstruction or a pin, no
       free area on Metal1 to TopMetal1 outside the keep-out and the pins,
       nothing in the keep-out, pins as in release 1.3) with its planted
       hole and its planted shape in the keep-out (make check-cover-fault)
   * - P2
     - The power run squares the read rate. The plan drove A_REN for the
       issued reads alone. The sign-off's power run takes the macro's read
       energy (55.88 pJ when A_MEN, NOT A_WEN and A_REN) from the duties of
       the three pins as if they were independent, so with A_REN following
       A_MEN it reports about the square of the read rate: a build with
       the gate forced open would report about 27 mW with no read saved,
       and a working gate about 0.03 mW of reads against about 1.3 mW.
     - high
     - A_REN stays NOT pin_write, as in release 1.3, so the product of the
       duties follows the read rate. The idle energy of A_REN high, 0.50 pJ
       a cycle, is kept and reported (specification, section 18.1).
     - The power run of a build with the gate forced open, which must miss
       the power goal (make power-open-final power-open-power), and the
       read rate of each bank on the workload run beside the reported
       macro power (make read-rate read-rate-fault)
   * - P3
     - A drawn mutant in the gating survives. The full draw stands at 26
       of 30, the bar, with four survivors that no short run catches, and
       the draw takes one mutant from rpu_band_bank. If it lands on the
       gating (a lost write clear, the held flag stuck, the compare
       wrong), the locked testbench may not see it, the mutant runs
       simulate no assertion, and a bench of its own does not count, so
       the draw falls to 25 of 30.
     - high
     - The sign-off's mutants run on the patched RTL before any layout.
       A mutant that leaves a held word stale gets a top-level test in a
       testbench patch that only adds lines. A mutant that only adds reads
       gets a bank-level check with the kit's model and stays a listed
       miss. The draw and the design are not changed for it.
     - The sign-off's mutants on the patched RTL with each drawn mutant of
       the gating listed with its verdict (runs/power_change.rst), the hand
       mutants of the gating (make power-mutants), the bank check with its
       planted faults (make check-bank check-bank-fault), and the check that
       the testbench patch removes and changes no line, with its planted
       patch (make check-tb-patch check-tb-patch-fault)

8 Review of Release 2.0
=======================

Release 2.0 lays out the release 1.4 block in a compact outline
(Kasane-RPU Design Specification, section 19). Its plan was reviewed
against the landed floorplan, clock and power sections of the
specification, the integration notes, the outline and floorplan scripts,
the cover-abstract check and the macro LEFs before the layout. The cases
that changed the plan are listed below, C1 to C5 from that review and C6
from the first layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The outline row. At the statement of work's 52 % the same content
       needs the base block's outline, so the whole saving comes from
       departing from that row, and the outline script's frozen check
       (2.0 points around 52 %) would stop the build.
     - high
     - The base block (releases 1.0 to 1.4) keeps the statement of work's
       outline and stays released. Release 2.0 departs from the outline
       row alone, towards more density, with outline settings of its own
       (target 68.08 %), and the README says so in its column.
     - The release 2.0 column of the README's targets table, and make
       signoff holding releases 1.0 to 1.4 to the final DEFs of their
       release runs (check-release-def to check-power-def)
   * - C2
     - The rounding rule of the outline script gives 349 rows at 68 % and
       2,859,213 um2 of die, over the 2,850,000 um2 goal.
     - medium
     - The outline is given as 348 rows and 4385 sites in
       flow/settings/outline_compact.tcl, and the floorplan stage stops if
       the rows and sites it makes differ.
     - The sign-off's die_area_um2 goal and the outline item of the
       floorplan check (make compact-checks)
   * - C3
     - The floorplan check bounds placed utilization, macros included, at
       0.70, which the compact core exceeds at the first placement.
     - high
     - Each placement region's standard-cell density is bounded at 0.70
       instead (scripts/region_density.tcl, limits in
       flow/settings/regions_compact.tcl). The plan to hold the channels
       near 60 % by putting the units without macro pins in the corridor
       and east of rows A and D failed at global route in both forms tried
       (runs D3 and D4), and is withdrawn; the channels stay under 0.70.
     - make check-regions with its planted over-full channel
       (check-regions-fault), make compact-density at placement, global
       route and the final layout, and the congestion of runs D1 to D7
       (runs/compact.rst)
   * - C4
     - The cover abstract touches each pin on both sides, so a chip
       router's access was in doubt, and cutting the cover back would
       change the released release 1.4 set.
     - high
     - The chip-level trial runs first on the release 1.4 abstract. It
       routed every pin of two copies with no violation and no open pin,
       so no clearance is added and no release 1.4.1 is issued. The
       release 2.0 abstract passes the same trial.
     - make chip-trial and chip-trial-fault on the release 1.4 abstract
       (run A1, runs/chip_trial.rst) and in make compact-handoff on the
       release 2.0 abstract (run A4)
   * - C5
     - Row A cannot hold a mesh macro, row D with one leaves too little
       south edge, and a strip east of mesh macros in rows B and C would
       lie beyond the spare-cell reach, with the spine gone.
     - medium
     - The mesh macros stand at the east ends of rows B and C against the
       east core edge, and the pix_clk trunk climbs over rows C and B on
       TopMetal1. Rows B and C start 59.60 um from the west core edge
       instead of the plan's 119.20 um (case C6).
     - The trunk and clock checks on the release 2.0 layout, and the
       spare-cell check's reach for each domain (make compact-checks)
   * - C6
     - Found in the first layouts: with no spine, about 420 nets between
       the channels cross rows B and C on TopMetal1 or in the corridor.
       TopMetal1 wires take 3.28 um on a 2.28 um track pitch, and
       detailed routing stalled at 3,000 to 3,500 violations over those
       rows (run D2).
     - high
     - Rows B and C share their free 119.20 um between a corridor of 59.60
       um and a crossing gap of 59.60 um between the second band macro and
       the mesh macro, with no rows, and the global router counts 0.70 of
       the TopMetal1 tracks. The die margin east of rows B and C is closed
       below TopMetal1 (run D1).
     - Runs D5 to D7 (runs/compact.rst), the floorplan check's macro
       places with the gap, and the router's count of 0 violations in
       the release runs

9 Review of Release 2.1
=======================

Release 2.1 holds the last beat of a FIX packet at the sensor-link port
until the pose fusion can take that FIX (Kasane-RPU Design Specification,
section 20). The plan was reviewed against the specification and the
interface specification alone, before the testbench additions. The
cases below are F1, the fault that the release repairs, and F2 to F8
from that review.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - Three good FIX packets back to back, each interpolated between the
       two oldest history entries. The first is in work for 62 cycles or
       more, the second waits, and the third ends its alignment with both
       places taken and is discarded. No port shows it, and the pose
       stays at the second correction. Releases 1.0 to 2.0.
     - high
     - The sensor side marks the end beat of a FIX packet and accepts it
       only while the FIX before it has left the waiting place, by a
       credit of one FIX kept with two toggles across the domains. The
       parser never waits, so IMU packets already accepted are not
       delayed.
     - The bursts of the fusion run and the run fix_burst (seven and more
       back-to-back FIX packets, at K = 0 and K > 0), which fail on the
       release 2.0 RTL; hand mutants of the flow control (make
       fix-mutants)
   * - F2
     - An IMU packet offered right behind a held FIX is accepted up to 29
       sns_clk cycles later and can miss the next line's pose, where the
       statement of work speaks of a sample that arrives before blanking.
     - high
     - The link is in order, so what follows a held beat must wait, and
       a second waiting place would only move the hold to bursts of
       three. The interface counts the IMU rule from acceptance, as it
       has since release 1.0, and now states the hold, its bound of 32
       sns_clk cycles and that FIX packets 1 us apart are never held. A
       tracker at 240 Hz sends them 4.2 ms apart.
     - Interface specification, sections 4.2 and 9; the held-beat checks
       of fix_burst, which measure the longest hold; the imu_latency run
   * - F3
     - A sensor reset right after a FIX end beat is taken: if that FIX
       never reached the fusion, the owed flag set at the sensor clear
       would never be cleared, and every later end beat would be held
       for ever.
     - high
     - The parser releases a FIX from a register loaded at the take,
       which the sensor clear does not block, so a FIX taken before the
       clear always reaches the fusion and leaves the waiting place. The
       reset table of the specification (section 6.1) now says that a
       packet taken before the clear still acts.
     - The sensor reset in the middle of a burst in fix_burst, followed
       by a burst that loses no FIX; hand mutants clear_ignored and
       clear_sets_zero
   * - F4
     - Figures of the plan: the window of the active K began at 32
       cycles where 24 can occur, the port's reopening and the hold were
       counted without the crossing's 8.0 ns, the release 2.0 bound for
       a FIX behind another was 148 cycles where 158 can occur, and the
       IMU path left out the lead terms and the pose register (1 cycle
       spare, not 7).
     - medium
     - Recomputed from the RTL's schedule: window 24 to 136 cycles,
       reopening 5.6 to 11.2 cycles, hold at most 29 sns_clk cycles
       against the 32 stated, 158 and 143 cycles against 160, and the
       IMU table with its lead terms.
     - Specification sections 12.3 and 20.2; the longest hold that
       fix_burst measures; the 160-cycle cases of fix_burst. The K window
       is derived, not simulated.
   * - F5
     - A FIX header sent as the first packet after a reset, or inside a
       discard, is not a header to the parser, but the interface's rule
       for the held beat did not say so.
     - medium
     - The interface defines a header as the first beat after a beat
       with sns_tlast, outside the discard after a reset. The marker bit
       travels with the beat, so a beat that the sensor side marks and
       the parser does not read as a FIX end returns its credit at once.
     - The packets run; hand mutant tracker_starts_at_header
   * - F6
     - The credit toggle is a new crossing into sns_clk, and the marker a
       new bit of every FIFO word; the exception table and the crossing
       count did not name them.
     - medium
     - The toggle gets the 8.0 ns bound and the hold false path in the
       release's own constraint file, and the marker falls under the
       FIFO-word group (specification sections 5 and 20.3).
     - The sign-off's crossings, exceptions and constrained checks on the
       release 2.1 layout
   * - F7
     - The reset tables did not give the new state of either side.
     - medium
     - Rows added to section 6.1 of the specification.
     - The sns_reset, pix_reset and reset_min runs, and the sensor reset
       of fix_burst
   * - F8
     - The interface said that no good FIX is lost at any spacing, which
       the alignment drop and the reset rules contradict.
     - low
     - Reworded: no FIX is lost for want of room in the fusion.
     - Interface specification, section 4.2
