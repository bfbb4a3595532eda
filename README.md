# Kasane-RPU

Kasane-RPU is the conformal symbology renderer of a helmet-mounted display
generator, built on IHP SG13G2. It reads two pre-rendered 4-bit symbology
layers from a 64-bit frame stream, corrects them for head motion (fused gyro
and optical-tracker pose) and for visor distortion (a 33 x 27 mesh), and
scans out one 8-bit pixel per 116.16 MHz pix_clk cycle to the display
serializer. The block is one flat level with ten SRAM macros, hardened once
and placed twice on the chip. Its targets are those of avionics grade at end of
life.

![Routed block](runs/routed.png)

The picture is the routed layout of release 1.0, which release 1.1 keeps;
that of release 1.2 is runs/routed_release_1_2.png, and its spare-cell
groups are shown in runs/spare_groups.png. The spare cells and wires of
the release 1.3 change are shown in runs/metal_change.png, the routed
layout of release 1.4 in runs/routed_release_1_4.png, and that of the
compact derivative, release 2.0, in runs/routed_release_2_0.png, and that
of release 2.1 in runs/routed_release_2_1.png.

## Targets and results

The table below holds the statement of work's targets against the results
of the releases. Release 1.0 is run R3: `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone at commit 9c2081a with an empty
build folder, from synthesis to GDS with the slew ECO, then the whole
sign-off command with its release bars and the project's own checks.
Release 1.1 (programmable sync polarity) is run R5, the release run of both
releases described below, whose release 1.1 figures equal those of the
record run S12. Release 1.2 (the release 1.1 function with spare cells) is
run R6, the release run of all three releases, whose release 1.2 layout is
bit-identical to that of the record run S13 and whose figures equal it.
Release 1.3 (conformal-layer blanking as a metal-only change on the spare
cells of release 1.2) is run R7, its release run from a clean checkout,
whose layout is bit-identical to that of the record run S16 and whose
figures equal it. Release 1.4 (band-read gating in a new layout of the
release 1.3 function) is run R8, its release run from a clean checkout.
Release 2.0 (the release 1.4 block in a compact outline, a derivative that
departs from the outline row alone) is run R10, its release run from a
clean checkout beside the lock, whose layout and figures equal those of
the record run S22. Release 2.1 (release 2.0 with every good tracker fix
kept) is run R11, its release run from a clean checkout beside the lock,
whose layout and figures equal those of the record run S24. Timing is at the slow corner (1.08 V, 125 C) with end-of-life derates
unless the row says otherwise.

| Target | Required | Release 1.0 (run R3) | Release 1.1 (run R5) | Release 1.2 (run R6) | Release 1.3 (run R7) | Release 1.4 (run R8) | Release 2.0 (run R10) | Release 2.1 (run R11) | Met |
|---|---|---|---|---|---|---|---|---|---|
| pix_clk setup, every mode, slow corner aged | 8.6088 ns, slack >= 0 | +0.803 ns worst slack (func_aged) | +0.792 ns worst slack (func_aged) | +0.838 ns worst slack (func_aged) | +0.838 ns worst slack (func_aged) | +0.479 ns worst slack (func_aged) | +0.631 ns worst slack (func_aged) | +0.431 ns worst slack (func_aged) | yes |
| Hold at the fast corner, fresh and aged | slack >= 0 | +0.025 ns fresh, +0.019 ns aged | +0.025 ns fresh, +0.019 ns aged | +0.091 ns fresh, +0.087 ns aged | +0.091 ns fresh, +0.087 ns aged | +0.048 ns fresh, +0.045 ns aged | +0.076 ns fresh, +0.071 ns aged | +0.078 ns fresh, +0.065 ns aged | yes |
| Data transition | <= 0.8 ns | 0.717 ns worst, 0 pins over | 0.717 ns worst, 0 pins over | 0.732 ns worst, 0 pins over | 0.748 ns worst (spare_g53_mux0/S, a branch of the change), 0 pins over | 0.675 ns worst, 0 pins over | 0.720 ns worst (u_pose_fusion.g_history[1].u_gate.u_cell/SCE), 0 pins over | 0.744 ns worst (u_config.u_lead_gate.u_cell/SCE), 0 pins over | yes |
| Clock transition, every clock pin | <= 0.45 ns | 0.195 ns worst (own check) | 0.195 ns worst (own check) | 0.249 ns worst (own check) | 0.249 ns worst (own check) | 0.313 ns worst (own check) | 0.299 ns worst (own check) | 0.234 ns worst (own check) | yes |
| Clock skew, macro clock pins included | <= 0.6 ns | 0.426 ns pix_clk, 0.074 ns sns_clk (own check) | 0.426 ns pix_clk, 0.074 ns sns_clk (own check) | 0.443 ns pix_clk, 0.207 ns sns_clk (own check) | 0.443 ns pix_clk, 0.207 ns sns_clk (own check, run R8A) | 0.407 ns pix_clk, 0.226 ns sns_clk (own check) | 0.315 ns pix_clk, 0.113 ns sns_clk; from the earliest early arrival 0.500 and 0.255 ns, judged at 0.6 ns too (own check) | 0.296 ns pix_clk, 0.111 ns sns_clk; from the earliest early arrival 0.470 and 0.243 ns, judged at 0.6 ns too (own check) | yes |
| Clock insertion delay | <= 3.0 ns | 1.649 ns pix_clk, 1.240 ns sns_clk (own check) | 1.649 ns pix_clk, 1.240 ns sns_clk (own check) | 1.826 ns pix_clk, 1.274 ns sns_clk (own check) | 1.826 ns pix_clk, 1.274 ns sns_clk (own check) | 1.885 ns pix_clk, 1.396 ns sns_clk (own check) | 1.628 ns pix_clk, 1.055 ns sns_clk (own check) | 1.543 ns pix_clk, 1.037 ns sns_clk (own check) | yes |
| Clock trunks on Metal5 and TopMetal1 at double width | every trunk net, root to the last buffer level | all 445 trunk nets, no stretch over 10 um off the layers or the rule, no transition over 0.45 ns (trunk check) | all 445 trunk nets, none rerouted by the ECO (trunk check) | all 447 trunk nets, no stretch over 10 um off the layers or the rule, no transition over 0.45 ns (trunk check) | all 447 trunk nets, held by the change (trunk check, frozen clock tree) | all 478 trunk nets, no stretch over 10 um off the layers or the rule, no transition over 0.45 ns (trunk check) | all 478 trunk nets, no stretch over 10 um off the layers or the rule, no transition over 0.45 ns (trunk check) | all 445 trunk nets, no stretch over 10 um off the layers or the rule, no transition over 0.45 ns (trunk check) | yes |
| Trunk routes | pix_clk up the spine and west along both channels; sns_clk to the placed sensor-link input stage (specification section 10) | as specified | as specified | as specified | as release 1.2 | as specified | pix_clk climbs from its south pin over rows C and B on TopMetal1 (650.6 um at x = 1707.08 um) to the channel 1 tap, and runs west along both channels (specification section 19.6) | as release 2.0 | yes |
| Static IR drop per rail | <= 2 % (21.6 mV) | 0.808 mV (0.075 %) VDD, 0.688 mV VSS, at 37.96 mW | 0.808 mV (0.075 %) VDD, 0.688 mV VSS, at 37.97 mW | 0.915 mV (0.085 %) VDD, at 39.20 mW | 0.915 mV (0.085 %) VDD, at 39.20 mW | 0.849 mV (0.079 %) VDD, at 21.67 mW | 1.38 mV (0.127 %) VSS, 0.777 mV VDD, at 21.13 mW, from 188 and 165 feed points of the new outline | 1.02 mV (0.094 %) VSS, 0.98 mV VDD, at 21.36 mW, from the feed points of release 2.0 | yes |
| Port budgets and port skew | per interface | sdc, constrained and clocks checks pass | sdc, constrained and clocks checks pass | sdc, constrained and clocks checks pass | sdc, constrained and clocks checks pass | sdc, constrained and clocks checks pass | sdc, constrained and clocks checks pass | sdc, constrained and clocks checks pass | yes |
| Pixel throughput, sustained workload | 100 % | 100 % | 100 % | 100 % | 100 %, and 100 % with layer 0 blanked (conformal_sustained run) | 100 % | 100 % | 100 % | yes |
| Pixel path, accumulators to px_data | <= 12 cycles | 10 cycles | 10 cycles | 10 cycles | 10 cycles | 10 cycles (no register added) | 10 cycles (the release 1.4 netlist) | 10 cycles (no register added) | yes |
| IMU sample before blanking shows in that line | always | imu_latency run passes (path 12 of 16 cycles) | imu_latency run passes | imu_latency run passes | imu_latency run passes | imu_latency run passes | imu_latency run passes | imu_latency run passes; an IMU packet behind a held FIX counts from its acceptance (interface specification, section 9) | yes |
| Outline | 1.6:1 at 52 % starting utilization, frozen at RTL freeze | 2395.20 x 1496.88 um core, 51.83 % | unchanged (frozen check) | unchanged (frozen check against release 1.1) | unchanged (frozen check against release 1.2) | unchanged (frozen check against release 1.3) | not the statement of work's 52 %: the derivative's own outline, 348 rows of 4385 sites, 2104.80 x 1315.44 um core, 68.08 % planned (67.84 % with its 47 spare groups); the base block keeps 52 % | that of release 2.0 (frozen outline check) | yes for releases 1.0 to 1.4; releases 2.0 and 2.1 depart, as a derivative |
| Die area (goal of the limits) | <= 3,670,300 um2; releases 2.0 and 2.1 <= 2,850,000 um2 | 3,670,284 um2 | 3,670,284 um2 | 3,670,284 um2 | 3,670,284 um2 | 3,670,284 um2 | 2,843,451 um2, against the derivative's goal of at most 2,850,000 um2 (22.5 % under the base block) | 2,843,451 um2, as release 2.0 | yes |
| North-east keep-out, height / 5 | no cell, pin or wire | floorplan check passes on the routed layout, and the views check on the LEF | floorplan check passes on the routed layout, and the views check on its LEF | floorplan check passes on the routed layout, and the views check on its LEF | floorplan check passes on the routed layout | floorplan check passes on the routed layout, and the cover check on its LEF (make check-cover) | floorplan check passes on the routed layout; the cover check finds nothing in it on any layer, NWell included (no well margin, a planted NWell shape 0.1 um inside fails) | floorplan check passes on the routed layout; the cover check finds nothing in it on any layer, NWell included | yes |
| Release 1.1 hand-off LEF and pin order (the change's own target) | identical to release 1.0 | n/a | both files are those of release 1.0 by checksum (make eco-handoff); every shape of the release 1.1 layout, signal vias included, lies inside the obstructions and pins of that LEF, and its size and pins with their antenna values are those of the new layout (make check-abstract). The abstract written from the new layout alone would obstruct 108 um2 less on Metal2 and Metal3, and nothing more | n/a: release 1.2 has a new LEF with the size, pins, pin order and shapes of the release 1.1 LEF (make spare-handoff) | n/a | n/a | n/a | n/a | yes |
| Release 1.2 pins and pin order (the release's own target) | those of release 1.1 | n/a | n/a | pin order file the same as release 1.1's by checksum; LEF with the size, pins, order and shapes of the release 1.1 LEF, new obstructions and antenna values (make spare-handoff); frozen pins and pin_order check passes | those of release 1.2: frozen pins and pin_order check passes, pin order file the same by checksum | those of release 1.3: frozen pins and pin_order check passes, pin order file the same by checksum | those of release 1.4 on the same edges, layers and in the same order at new places: frozen ports and pin_order check passes against the release 1.4 layout (make check-pin-order) | those of release 2.0 at the same places: frozen ports, pins and pin order check passes against the release 2.0 layout, and the hand-off LEF has the size, pins, order and pin shapes of release 2.0 (make fix-handoff) | yes |
| Routing layers | Metal1 to TopMetal1 | nothing on TopMetal2 | nothing on TopMetal2 | nothing on TopMetal2 | nothing on TopMetal2; the change on Metal2 to Metal4 | nothing on TopMetal2 | nothing on TopMetal2 | nothing on TopMetal2 | yes |
| DRC and LVS | clean | 0 markers on the release deck of 590 rules, and on all 862 rules in a drc check without the release bars on the same layout; LVS passes | 0 markers on the release deck, and on all 862 rules (run S12); LVS passes | 0 markers on the release deck, and on all 862 rules (run S13); LVS passes | 0 markers on all 862 rules (run S16); LVS passes | 0 markers on the release deck of 590 rules, and on all 862 rules on layout L4 (run S20); LVS passes | 0 markers on all 862 rules (run S22); LVS passes | 0 markers on all 862 rules (run S24); LVS passes | yes |
| Instances | about 31,000 (the statement of work's estimate) | 27,816 synthesized; 34,615 placed before the tree (run P2); 38,013 in the final layout (run R3), at DEPTH = 4, the lowest allowed. Placement splits the ten tie cells of synthesis into one per tied SRAM pin (1,880) and adds buffers, and the tree and repairs add the rest. Nothing is padded or cut (specification section 12.7). The sign-off's size check reads logic_cells, the synthesized cells without the 900 buffers and 10 tie cells: 26,906 in its note, against 62,000. The record's 27,816 (synth_cells) counts those too, and leaves out only the ten SRAM macros. | 27,862 synthesized (26,920 in the size check's count), 38,023 in the final layout: the ECO adds 10 cells | 27,862 synthesized (26,920 in the size check's count), as release 1.1, and 1,330 spare and tie cells; 39,525 in the final layout (run S13) | 39,525, as release 1.2: the change adds no cell (frozen goals) | 28,086 synthesized (27,187 in the size check's count), the 80 registers of the gating among them, and 1,330 spare and tie cells; 39,888 in the final layout | 28,086 synthesized (27,187 in the size check's count), the release 1.4 netlist by checksum, and 893 spare and tie cells; 40,169 in the final layout | 28,345 synthesized (27,355 in the size check's count), 259 more than release 1.4, and 893 spare and tie cells; 40,694 in the final layout | estimate |
| Spare cells, apart from the logic (release 1.2's own target) | groups within 200 um of every functional cell and of each domain's registers (plan of release 1.2) | n/a | n/a | 70 groups of 15 spare cells and 4 ties: 1,050 spare cells (140 flip-flops) and 280 ties, 20,321 um2, 0.57 % of the core; worst reach 193.2 um to a group, 192.4 um (pix_clk) and 188.5 um (sns_clk) to a spare flip-flop of the domain (make check-spare) | 15 used from 9 groups; reach over the unused spares 193.2 um to a group, 192.4 um (pix_clk) and 188.5 um (sns_clk) to a spare flip-flop, as release 1.2 (make check-metal-spare) | 70 groups as release 1.2, none used; worst reach 193.2 um to a group, 191.8 um (pix_clk) and 186.4 um (sns_clk) to a spare flip-flop (make check-spare) | 47 groups by the rule of release 1.2: 705 spare cells (94 flip-flops) and 188 ties, 13,644 um2; worst reach 193.3 um to a group, 194.3 um (pix_clk) and 141.6 um (sns_clk) to a spare flip-flop (make check-spare) | 47 groups as release 2.0; worst reach 194.1 um to a group, 194.4 um (pix_clk) and 160.7 um (sns_clk) to a spare flip-flop (make check-spare) | yes |
| Release 1.3 metal-only rule (the change's own target) | no cell added, removed, moved or resized; base layers, clock tree and the layers from Metal5 up kept; at most 40 nets rerouted | n/a | n/a | n/a | frozen check against release 1.2 passes for ports, pins, pin order, outline, base layers, clock tree, Metal5, TopMetal1, Via4 and TopVia1; cells added, removed, moved and resized 0, nets rerouted 33; every shape of a touched net kept but the stubs of its cut pins (make check-metal-keep) | n/a: a new layout | n/a | n/a | yes |
| Release 1.3 masks (the change's own target) | Metal1 to Metal4 and Via1 to Via3 alone | n/a | n/a | n/a | Metal2, Metal3, Metal4, Via1, Via2 and Via3 changed; every base layer, Metal1, Metal5, TopMetal1, Via4, TopVia1 and every cell instance the same (make check-masks) | n/a: a new layout | n/a | n/a | yes |
| Release 1.3 hand-off LEF, pin order, chain order and SDC (the change's own target) | those of release 1.2, or each that changes named with its reason | n/a | n/a | n/a | pin order and chain order files the same by checksum; LEF with the size, pins, order and pin shapes of release 1.2 and new obstructions (1,794, 1,102 and 1,028 um2 more on Metal2, Metal3 and Metal4), and the 12 mode SDC with the reference pin of the port budgets moved, each named in the manifest with its reason (make metal-handoff) | n/a: pin order file the same as release 1.3's by checksum; chain order, SDC and models new | n/a: a new outline with its own LEF and pin places | n/a | changed, named |
| Every good FIX acts at any spacing (release 2.1's own target) | no FIX lost for want of room in the fusion; a held FIX beat at most 32 sns_clk cycles | no: a third FIX within about 63 pix_clk cycles is discarded | no, as release 1.0 | no, as release 1.0 | no, as release 1.0 | no, as release 1.0 | no: the fusion and fix_burst runs of release 2.1 fail on this RTL (11,499 to 12,446 and 21,248 mismatching pixels) | fusion and fix_burst runs pass (seeds 1 to 3); longest hold 22 sns_clk cycles; 9 of 10 hand mutants of the flow control caught, 1 listed miss | release 2.1 only |
| Coverage, lines and branches | >= 90 % | 99.8 % and 98.6 % | 99.8 % and 98.6 % on the patched RTL | 99.8 % and 98.6 % on the patched RTL | 99.8 % and 98.6 % on the patched RTL | 99.8 % and 98.6 % on the patched RTL | 99.8 % and 98.6 % on the release 1.4 RTL | 99.8 % and 98.7 % on the release 2.1 RTL | yes |
| Mutants, full and control draws | >= 85 % and >= 70 % | 86.7 % and 100 % | 86.7 % and 100 % on the patched RTL; 13 of 13 hand mutants of the new logic caught | 86.7 % and 100 % on the patched RTL | 86.7 % and 100 % on the patched RTL; 7 of 7 hand mutants of the new logic caught (make metal-mutants) | 86.7 % and 100 % on the patched RTL, the drawn mutant of the gating caught by the testbench additions; 6 of 6 hand mutants of the gating caught (make power-mutants), 3 listed misses | 86.7 % and 100 % on the release 1.4 RTL | 86.7 % and 100 % on the release 2.1 RTL; hand mutants of the flow control: see the Release 2.1 section | yes |
| Power on the workload run, slow corner (release 1.4's own target: at most 27.0 mW) | release 1.4 at most 27.0 mW | 37.96 mW (run R3) | 37.97 mW (run R5) | 39.20 mW (run R6) | 39.20 mW (run R7) | 21.67 mW (run R8): band macros 2.60 mW against 20.39 mW in release 1.3 (scripts/power_groups.py); 39.02 mW with the gate forced open (run O1) | 21.13 mW (run S22): band macros 2.60 mW, clock tree 5.12 mW (scripts/power_groups.py) | 21.36 mW (run S24): band macros and mesh 2.82 mW, clock tree 5.22 mW | yes |
| Band reads, workload run (release 1.4's own target) | a bank read only when its word is not held | n/a | n/a | n/a | 515,739 reads in 173,131 cycles, every requested read issued | 33,071 reads, 6.4 % of the requested, 93.6 % saved (make read-rate); a gate forced open gives 39.02 mW (run O1) | as release 1.4 (the same RTL) | as release 1.4 (the same band banks) | yes |
| Release 1.4 hand-off LEF (the release's own target) | a cover abstract: Metal1 to TopMetal1 obstructed outside the pins and the keep-out, the keep-out free on every layer | n/a | n/a | n/a | n/a | Metal1 to TopMetal1 and Via1 to TopVia1 obstructed outside the pins and the keep-out; every layout shape inside an obstruction or pin, no free area, nothing in the keep-out, pins, order and shapes as release 1.3 (make check-cover, with its planted hole and shape in the keep-out failing) | a cover abstract of the new outline: the same rule, with nothing in the keep-out on any layer, NWell included (make check-cover) | a cover abstract of the release 2.0 outline with the same rule (make check-cover in make fix-handoff) | yes |


## Release 1.0

Release 1.0 of the block is commit 9c2081a. Its figures come from run R3,
`make signoff SIGNOFF_FLAGS=--release` in a fresh clone with an empty build
folder at the pinned 8 threads, which gave SIGNOFF PASS with the release
bars (30 checks passed; frozen, rebuilt, levels and faults not applicable),
the die-area goal and the record check passing, and every own script
passing. `make handoff` then built the hand-off set in the same clone, with
the model and SDC checks passing. Nothing of release 1.0 is open in the
sign-off, and signoff/pending does not exist. The layout of R3 is bit-identical to those of the
earlier release run R2 (commit 2d561ed, whose hand-off checks failed and
led to the per-corner SDC and the reset hold exception of 9c2081a) and of
the trial run W2, and every sign-off figure of R2 and R3 is equal
(runs/rebuild_release.rst). Later commits change only documents, run
records and scripts outside the build of the block; among them, commits
459c3c0 and 319ee4a add the miter proofs of the mesh fraction-bit mutant
and of the mesh_start pacing to `make mutant-proofs` and `make ci`, and
726e606 adds the proof of the FIFO's Gray pointers (`make check-fifo-gray`).
Release 1.1 leaves the RTL and the scripts of release 1.0 as they are, and
`make check-release-def` holds every rebuild of its final DEF to that of
R3 (sha256 c887b5c7...); runs R4 and R5 rebuilt it bit for bit again.
Release 1.2 adds to the shared layout scripts only what its own stages
and settings select, and run R6 rebuilt the layouts of releases 1.0 and
1.1 bit for bit again.

Closed: the testbench, coverage, mutants and gate-level simulation;
equivalence and the RTL match; crossings and structure; setup, hold and
data slew in all four modes at every corner; clocks, port budgets and the
timing exceptions, each group listed with its endpoints and reason
(specification section 5); placement, grid, routing, antennas, power and IR
drop; DRC and LVS; the record of the sign-off figures; the clock trunks on
Metal5 and TopMetal1 at double width; the die-area goal; the floorplan,
clock skew, insertion and slew, trunk, scan shift with the chain order, and
four-state reset checks, each also seen to fail on a planted bad input;
the hand-off views with the model check against flat timing and the SDC
check against the sign-off's slack. RTL freeze is declared at commit
360c0dc (specification, section 14).

Weaknesses that stay open, none of them a sign-off item:

- Four mutants of the sign-off's draw survive, so the full draw is caught
  at 86.7 % against 85 % and a new draw can fall below. Two are proved
  equivalent (`make mutant-proofs`): the pitch step compare of the line
  setup by the equivalence checker, and the mesh fraction bit by a miter
  with k-induction, whose pacing of mesh_start is proved on the block's
  own configuration and video timing. The proof of the video-timing
  constant ends inconclusive (`make mutant-proofs-open` fails): by
  reasoning it is equivalent only at the specified ratio of sns_clk to
  pix_clk, which the proof's free clocks do not hold. The fourth needs
  2^17 ticks without an IMU sample, about 134 million cycles, beyond the
  bench's run time (runs/mutants_yosys.rst, sections 3 to 5).
- Hold at the fast corner, aged, has 19 ps of slack over the 50 ps
  uncertainty.
- The clock check judges skew between the late arrivals of the sinks
  (0.426 ns); counted from the earliest early arrival, with the early
  derate, the pix_clk spread is 0.601 ns.
- Electromigration is an analysis only (`make em-density`, integration
  notes section 8.2), not a sign-off item.
- No mode times a reset pulse through the test_mode bypass
  (runs/timing_exceptions.rst). The Gray coding of the sensor-link FIFO
  pointers is proved outside reset and clear (`make check-fifo-gray`); at
  a reset or clear a pointer may change in several bits, and the
  specification's reset rules, not a proof, cover that.
- The timing models are compared with flat timing at one operating point
  (zero port slew, 20 fF load), and cannot carry the block's delay bounds
  on its asynchronous and idle ports (integration notes section 7).

## Release 1.1

Release 1.1 adds programmable sync polarity (CTRL bits hsync_low and
vsync_low, interface specification section 3.3) as a functional ECO on the
routed database of release 1.0. The RTL, model and testbench changes are
patches in `eco/`, applied to a copy of the frozen sources. The patched RTL
is synthesized with the frozen settings, a script derives the ten cells to
add and the pins to reconnect from that netlist (scripts/eco_patch.py), and
the layout stage places them in free sites with no release 1.0 cell moved,
hangs the four new scan flops on clock leaves with fewer than eight sinks
and on chains 1 to 4, and routes the touched nets, and those whose wires
cross a new cell, in a session that holds every other wire as it is and
blocks the free areas of the release 1.0 abstract. The routes are spliced
into the placed layout, which is filled and checked; the slew rounds and
GDS of release 1.0 follow (runs/eco_sync.rst). Its own sign-off
configuration, `signoff/kasane_rpu_sync.toml`, has the same limits, a
frozen table with the release 1.0 layout as its start and the goals
cells_added <= 40 and nets_rerouted <= 70.

Release 1.1 is commit bcefbaf. Its figures come from run R5,
`make signoff SIGNOFF_FLAGS=--release SYNC_SIGNOFF_FLAGS=--release` in a
fresh clone with an empty build folder: release 1.0 rebuilt bit for bit and
signed off, then the ECO, `signoff run signoff/kasane_rpu_sync.toml
--release` with SIGNOFF PASS, its frozen check and goals (10 cells added,
63 nets rerouted), and every own check on both layouts, the fit of the
release 1.1 layout in the release 1.0 abstract among them. The record run
S12 wrote its figures to runs/signoff.csv. `make handoff` then built both
hand-off sets in the same clone, with their model and SDC checks passing;
the LEF and pin order of release 1.1 have the checksums of those of release
1.0. `make eco-paths` timed every endpoint that the ECO touched in both
releases on the same layouts. Nothing of release 1.1 is open in the
sign-off.

The hand-off LEF of release 1.1 is the release 1.0 file itself. It is a
valid abstract of the new layout because `make check-abstract` finds every
shape of that layout, the metal of signal vias included, inside its
obstructions and pins, and the size and every pin with its antenna values
the same. The abstract that the writer would derive from the release 1.1
layout alone obstructs nothing more and 108 um2 less on Metal2 and Metal3,
where rerouted wires left coverage of release 1.0; the chip keeps that
area blocked, as it did for release 1.0 (runs/eco_sync.rst, section 6).
The first layout stage of release 1.1 (runs S11 and R4) let the router
move 291 nets and put 42 shapes outside that abstract; the stage above
replaced it.

Closed for release 1.1: every check of the sign-off with its release bars,
including the patched testbench on the patched RTL and the synthesized
and ECO netlists, coverage and mutants on the patched RTL, equivalence of
the ECO netlist with the resynthesized patched RTL, the RTL match, and the
frozen check; the own clock, trunk, floorplan, scan (with the new chain
order), reset and abstract-fit checks on the ECO layout; the hand-off LEF
and pin order of release 1.0; the hand mutants of the new logic (`make
eco-mutants`, 13 of 13 caught). The weaknesses of release 1.0 above hold
for release 1.1 too, and these are its own:

- The sign-off's mutant draw put one mutant on the changed sync line and
  none on the new registers or XOR gates. The new logic rests on the
  hand mutants, which run outside CI (about 24 minutes), last run at
  commit c64e882 on the unchanged patches.
- A copy made while the timing is stopped may change the idle levels
  anywhere within 96 cycles of the COMMIT. Outside two watched copies the
  bench accepts either pair of levels in that window, and two copies
  while stopped within 96 cycles are not modelled. A rejected copy while
  stopped, and a COMMIT while an enabling copy waits for its first frame
  start, are not tested.
- The ECO rerouted 36 nets that its new cells' pins needed room from,
  beyond the 28 that the patch touched. Their endpoints are timed by the
  sign-off's slack check only; `make eco-paths` lists the touched ones.
- The router's checker in the routing session counts 23,321 markers
  between the held wires and the blockages of that session, which are not
  in the layout; the layout itself is checked after the splice with 0
  violations, and by the sign-off's routing, DRC and LVS checks.

## Release 1.2

Release 1.2 carries the release 1.1 function in a new layout with
spare-cell groups in the base layers, for later changes in the metal
layers alone (specification section 16). It is laid out from the release
1.1 synthesis with the stages of release 1.0 and three of its own: every
signal pin placed at its release 1.1 place, read from that layout; 70
groups of 15 spare cells and 4 ties, placed by a cover that puts every
row within 190 um of a group centre and fixed before global placement,
with the spare gates and ties dont_touch and SCE of the spare flip-flops
on scan_en; and, after global placement, each spare flip-flop's clock on
the free-running clock of its domain (dff0 of 8 groups within 200 um of an
sns_clk register on sns_clk) and its reset on its domain's. The scan
stitch, clock trees, routing, fill, slew rounds and GDS are those of
release 1.0; its clock settings add one rule, a size 8 for a leaf cell
that climbs more than 150 um to its registers (runs/spare_cells.rst). Its
own sign-off configuration, `signoff/kasane_rpu_spare.toml`, has the same
limits and a frozen table with the release 1.1 layout as its start,
keeping ports, pins, pin order and outline.

Release 1.2 is commit e93c980. Its figures come from run R6,
`make signoff SIGNOFF_FLAGS=--release SYNC_SIGNOFF_FLAGS=--release
SPARE_SIGNOFF_FLAGS=--release` in a fresh clone with an empty build
folder: releases 1.0 and 1.1 rebuilt bit for bit (make check-release-def
and check-sync-def) and signed off, then release 1.2 built and signed off
with SIGNOFF PASS, its frozen check among its checks, and every own check
on its layout (make spare-checks): clock and trunk, floorplan with the
macro places of release 1.0, scan shift with the chain order, four-state
reset, the spare-cell check with its four planted faults, and the kept
pin places. The three sign-offs passed their record checks, and make
signoff took 61 minutes (3,668 s) at the pinned 8 threads. The release
1.2 layout of R6 is bit-identical to that of the record run S13. Later
commits change only documents, the tools list and one planted-fault
target (check-sync-def-fault). `make handoff` then built all three
hand-off sets in the same clone (29 minutes), the release 1.2 set with its spare-cell map; its pin order
file has the checksum of release 1.1's, and its LEF the size, pins, order
and shapes of the release 1.1 LEF with new obstructions and antenna
values. Nothing of release 1.2 is open in the sign-off.

Closed for release 1.2: every check of the sign-off with its release bars,
the equivalence of the release 1.2 netlist with the release 1.1 synthesis
(scan_en at 0) and the RTL match, which needed no entry for the spares;
the frozen check against release 1.1; the own checks above; the hand-off
set and its checks. The weaknesses of releases 1.0 and 1.1 hold for it
too, and these are its own:

- The timing models give the setup of sns_tvalid up to 0.127 ns more
  pessimistic than flat timing, because the sns_clk sinks of the new tree
  spread over 0.18 ns and the model takes that port against an earlier
  arrival than its worst register's. The model check lists that arc with
  a bound of 0.15 ns and accepts it only as more pessimistic
  (`make views-pessimism-fault` shows the bound failing).
- The router's trunk rounds cleared the last stray trunk net in round 6
  of 6; a 70-group build without the leaf rule (run B2) kept one stray
  stretch of 17.6 um.
- The spare cells take 0.54 mW of the 39.20 mW, mostly the internal power
  of the 140 spare flip-flops on their clocks, against the plan's 0.1 mW.
- The cover gives 70 groups against the plan's 40 to 60, because each
  channel of about 360 um needs two lines of groups (specification
  section 16.3); it is a greedy choice, with no lower bound computed.
- The domain rule of the spare flip-flops is applied at global placement
  and judged on the final layout. Release 1.3 is the first metal-only
  change made with the spares.

- Counted from the earliest early arrival, as for release 1.0 (0.601 ns),
  the pix_clk spread is 0.632 ns in the own clock check of the release
  1.2 layout at the slow corner, aged (make spare-checks on the layout of
  runs S13 and R6), over 0.6 ns on that count. The earliest early arrival is the clock pin of
  the bank SRAM u_bank_l0_r1_w1 near the root of its tree, and the latest
  late one the flip-flop u_band_fill.render_pose[36] at the end of a
  long leaf; the skew that the limit judges, late arrival against late
  arrival, is 0.443 ns, and the early derate of the aged corner adds the
  rest. The 140 spare flip-flops and the leaf rule of release 1.2
  lengthened that leaf (insertion 1.826 ns against 1.649 ns).

## Release 1.3

Release 1.3 adds conformal-layer blanking, CTRL bit 4 conformal_off
(interface specification section 3.4), a safety control that removes
layer 0 from the picture while layer 1 goes on, as a metal-only change on
the routed release 1.2 layout made from its spare cells (specification
section 17). The RTL, model and testbench changes are a second set of
patches in `eco_metal/`, applied after those of `eco/` to a copy of the
frozen sources. A script derives the change file from the syntheses of
release 1.1 and of the release 1.3 patched RTL and from the release 1.2
layout (scripts/eco_spare.py): the two new registers on two spare
flip-flops of two pix_clk-only groups with a spare mux2 each as hold
multiplexer, copy_due built from an inverter and a NOR, the gate before
ls_visible from an inverter and a NOR near it, and the active bit carried
round the macro rows through seven spare buf_4, because the release 1.2
layout put u_config in channel 1 and ls_visible in channel 2. The layout
stage cuts only the stubs of the cut pins, routes only the new branches
at Metal4 or below with every other wire held, would mend an antenna
violation with a metal bridge (the final layout needed none) and checks
the whole layout (runs/metal_change.rst). Its
own sign-off configuration, `signoff/kasane_rpu_metal.toml`, has the same
limits and a frozen table with the release 1.2 layout as its start,
keeping ports, pins, pin order, outline, base layers, clock tree and the
layers Metal5, TopMetal1, Via4 and TopVia1, with the goals cells_added,
cells_removed, cells_moved and cells_resized at 0 and nets_rerouted at
most 40.

Release 1.3 is commit 118e27f. Its figures come from run R7, `make
signoff METAL_SIGNOFF_FLAGS=--release` in a fresh clone with an empty
build folder: releases 1.0, 1.1 and 1.2 rebuilt and held to the final
DEFs of runs R3, R5 and R6 (make check-release-def, check-sync-def and
check-spare-def), then release 1.3 built and signed off with SIGNOFF PASS,
its frozen check and goals among its checks (no cell added, removed,
moved or resized, 33 nets rerouted), and every own check on its layout
(make metal-checks): clock and trunk, floorplan with the macro places of
release 1.0, scan shift with the release 1.2 chain order, four-state
reset, the spare-cell check with the change file and its three planted
faults, the kept-wire check and its two, and the mask list and its
planted fault. The sign-off passed its record check (17 of 17 figures
equal to those of the record run S16), the release 1.3 layout of R7 is
bit-identical to that of S16, and make signoff took 36 minutes (2,183 s)
from an empty build folder at the pinned 8 threads. Later commits change
only documents, the tools list and one listed-miss target with its
mutant (make metal-mutants-open). In the same clone, after slack-only
sign-offs of releases 1.0 to 1.2 for their hand-off checks, `make
handoff` built all four hand-off sets in 51 minutes (51, 51, 52 and 55
files), their model and SDC checks passing. The release 1.3 set has the
pin order and chain order files of release 1.2 by checksum, and its
manifest names the LEF (new obstructions) and the 12 mode SDC (new
reference pins) as changed, with the reason.

Closed for release 1.3: every check of the sign-off with its release bars,
the equivalence of the layout with the synthesis of the release 1.3 RTL
and the RTL match, with the spare flip-flops standing for the two new
registers and no entry for them; the frozen check and goals against
release 1.2; the own checks above; the masks; the patched testbench with
four blanking runs, coverage and mutants, and seven hand mutants of the
new logic (make metal-mutants). The weaknesses of releases 1.0 to 1.2
hold for it too, and these are its own:

- The release 1.2 abstract could not hold the change. Inside its
  obstructions the active bit's only route ran 4 mm, 1,570 um of it in
  the gap between rows B and C where no spare buffer stands, and reached
  1.266 ns of transition (run M5). The hand-off LEF is therefore the
  release 1.2 LEF with new obstructions on Metal2 to Metal4, and the
  chip's routes over the block on those layers must be checked again.
- The worst data transition is 0.748 ns at spare_g53_mux0/S, the branch
  of the CTRL write strobe, 0.052 ns under the limit.
- The active bit passes seven spare buf_4 on 2,670 um round the macros;
  seven of the 70 spare buffers are used.
- The reset value of conformal_off cannot be seen at the ports, because
  the timing starts again after pix_rst_n only through a CTRL write and a
  COMMIT, which write the bit; its hand mutant survives, and `make
  metal-mutants-open` fails on it. The equivalence and RTL checks hold the netlist to the RTL's
  reset value. A copy rejected while the timing is stopped is seen only
  through the timing staying stopped.
- The mode SDC of the hand-off set changed in their reference pins only,
  because the register at the mean clock arrival differs in the new
  layout; the sign-off's power run leaves conformal_off at 0.
- Counted from the earliest early arrival, the pix_clk spread of release
  1.3 is 0.633 ns, as release 1.2's (0.632 ns) with the same cause, over
  0.6 ns on that count; the skew that the limit judges is 0.443 ns (own
  clock check, func_aged at the slow corner, in run R8A on the layout of
  S16 and R7).

To rebuild the block and its hand-off sets from a clean checkout, make
`build/` a link to an empty folder (or leave it absent) and run

    make signoff POWER_SIGNOFF_FLAGS=--release
    for name in kasane_rpu kasane_rpu_sync kasane_rpu_spare kasane_rpu_metal; do signoff run signoff/$name.toml --only slack; done
    make handoff

`make signoff` rebuilds releases 1.0 to 1.3, holds them to the layouts of
their release runs and signs off release 1.4. The hand-off set of each
release checks its constraints against the slack of that release's
sign-off report, so the earlier releases need at least a slack-only
sign-off before `make handoff`, as above, or `make signoff-all`. `make signoff-all`
(`SIGNOFF_FLAGS`, `SYNC_SIGNOFF_FLAGS`, `SPARE_SIGNOFF_FLAGS`,
`METAL_SIGNOFF_FLAGS` and `POWER_SIGNOFF_FLAGS` for --release) signs off
all five releases in full with the own checks of each layout. In run
R7A, a fresh clone of commit 118e27f, it signed off the four releases of
then in 96 minutes; in run R8A, a fresh clone of commit 46705a5 with an
empty build folder and --release for every release, it gave SIGNOFF PASS
for all five and passed every own check in 137 minutes (8,232 s), beside
run R8 on the same machine.
`make handoff` writes every view of release 1.0 into
`build/kasane_rpu/handoff`, then (through `make eco-handoff`) those of
release 1.1 into `build/kasane_rpu_sync/handoff`, (through `make
spare-handoff`) those of release 1.2 into `build/kasane_rpu_spare/handoff`,
(through `make metal-handoff`) those of release 1.3 into
`build/kasane_rpu_metal/handoff` and (through `make power-handoff`) those
of release 1.4 into `build/kasane_rpu_power/handoff`, each with a manifest
of sizes, checksums and the commit; none of these files is committed.
The excerpts under runs/ come from runs R1, R2, R3, V1, V2, S11, R4, E5,
S12, R5, B1 to B3, S13, M1 to M6, S14 to S16, R7, R7A, U1, U2, O1, L1 to
L6, S17 to S20, R8 and R8A.
The runs table and the records behind every decision are in
[runs/](runs/README.rst).


## Release 1.4

Release 1.4 reads a band macro only when its word is not already held on
the macro's outputs (specification section 18). Each band bank keeps the
address of its last read and a held flag; a read of the held address is
not issued, A_MEN stays low, and the idle macro keeps the word on A_DOUT,
which the capture register loads again. A write of the fill, scan_en and
pix_rst_n clear the flag. A_REN stays NOT write, because the sign-off's
power run takes the read energy from the pin duties as if they were
independent (design review, case P2). The function is that of release 1.3,
cycle for cycle at every port, with the same pins, pin order and outline,
in a new layout; the interface specification changes in no port,
register or timing (section 3.5). The RTL patch is `eco_power/rtl.patch`,
applied after those of `eco/` and `eco_metal/`; the locked testbench and
model of release 1.3 run on it with `eco_power/tb.patch`, which only adds
lines (make check-tb-patch). The layout is the flow of release 1.2 with
the release 1.4 synthesis, the pins at their release 1.3 places and the
spare-cell groups (make power-final). Its own sign-off configuration,
`signoff/kasane_rpu_power.toml`, has the same limits, a frozen table with
the release 1.3 layout as its start keeping ports, pins, pin order and
outline, and the goal power_mw at most 27.0.

The sign-off's mutants ran on the patched RTL before the layout: the
draw's one mutant in rpu_band_bank fell on the gating (a write dropped
when it meets the held address) and survived the locked testbench, 25 of
30. The testbench additions in the run +test=edges +full catch it with a
mesh that ends each line's layer-1 reads on the row that the fill replaces
next, and the draw stands at 26 of 30 (runs/power_change.rst, section 1).
Six hand mutants of the gating are caught (make power-mutants); three stay
listed misses (make power-mutants-open fails on them): two only add reads,
which no port can show, and one needs scan_en outside reset. The bank
check (make check-bank) compares the gated bank with the release 1.3 bank
with the kit's macro model on 1.1 million cycles of a random request
stream, and fails its planted gate forced open and lost write clear.

Release 1.4 is commit 46705a5. Its figures come from run R8, `make
signoff POWER_SIGNOFF_FLAGS=--release` in a fresh clone with an empty
build folder: releases 1.0 to 1.3 rebuilt and held to the final DEFs of
runs R3, R5, R6 and R7 (make check-release-def, check-sync-def,
check-spare-def and check-metal-def), then release 1.4 built and signed
off with SIGNOFF PASS and the release bars, its frozen check against the
release 1.3 layout (ports, pins, pin order, outline), its goal (power
21.67 mW against at most 27.0 mW) and its record (17 of 17 figures within
2 % of the record run S20) among its 30 checks, then every own check on
its layout (make power-checks) and the function checks of the gating
(make power-function-checks): the bank check, the read rate and the
testbench-patch check with their planted faults, the six hand mutants,
and the gate-open build, whose power run missed the goal. In R8, make signoff took 60 minutes (3,629 s) from an
empty build folder at the pinned 8 threads, beside other runs on the same
machine, and the gate-open build gave 39.02 mW. In the same clone, after
slack-only sign-offs of releases 1.0 to 1.3 (254 s), `make handoff` built
all five hand-off sets in 61 minutes (51, 51, 52, 55 and 52 files), their
model and SDC checks passing. The release 1.4 set has the pin order file
of release 1.3 by checksum, the cover abstract (its check and planted
faults passing), and a manifest that names the LEF and the chain order as
changed, with the reason. Later commits change only documents and the
tools list. `make signoff-all` in another fresh clone of the same commit
(run R8A, --release for every release) gave SIGNOFF PASS for all five
releases and passed every own check in 137 minutes (8,232 s).

Closed for release 1.4: every check of the sign-off with its release
bars, the frozen check and the power goal, the full draw of mutants on
the patched RTL at 26 of 30, the own checks of the layout, the bank
check, the read rate, the gate-open power run, and the hand-off set with
the cover abstract and its check. Open: the three listed hand-mutant
misses below (make power-mutants-open fails on them).

The weaknesses of releases 1.0 to 1.3 that concern the function hold for
release 1.4 too, and these are its own:

- The hand mutants that only add reads (held flag or read_held stuck at
  0) and the lost scan_en clear cannot be seen at the ports; the bank
  check finds them (read-rate bound and compare).
- The drawn mutant and three stale-word hand mutants are caught by the
  run +test=edges +full alone, because the poses and the mesh of its
  additions fix the geometry that shows them.
- The cover abstract changes the contract: the chip routes over the block
  on TopMetal2 alone, and its routes below TopMetal2 must move
  (integration notes, section 12). The obstructions touch the pin shapes
  with no gap; the chip-level trial (run A1) reached every pin of two
  copies with no violation, each entered straight along its layer at the
  pin's width. The edge cells west of the keep-out draw NWell 0.1 um into
  it, as in every release, which the cover check allows; the integration
  notes, section 2.2, give its extent and the chip's clearances.
- The sign-off's power run takes each macro energy from the pin duties as
  if independent: for release 1.4 it counts the reads at 0.034 of the
  cycles of a bank against the 0.024 that the macro pins show, and the
  writes nearly not at all (specification section 18.4).
- Counted from the earliest early arrival, the pix_clk spread is 0.612 ns,
  over 0.6 ns on that count, with the cause of releases 1.2 and 1.3; the
  skew that the limit judges is 0.407 ns.
- The record row of release 1.4 comes from run S20 on a layout whose
  detailed routing left three trunk nets off their layers; the slew ECO
  now routes them again, and the released layout is that of R8.

## Release 2.0

Release 2.0 is a derivative part: the release 1.4 block, its function,
RTL and synthesis unchanged (the netlist is that of release 1.4 by
checksum), in a compact outline of 2124.96 x 1338.12 um, 2,843,451 um2
of die, 22.5 % less than the base block (specification section 19). It
departs from the statement of work in the outline row alone: it starts at
68.08 % utilization where the statement of work asks for 52 %, which the
base block (releases 1.0 to 1.4) keeps; every other target of the
statement of work holds for it at end of life. It is a hard macro of its
own, with its own LEF and slot (integration notes, section 13).

The outline is set as 348 rows of 4385 sites in
`flow/settings/outline_compact.tcl`, and the floorplan
(`flow/floorplan_compact.tcl` with `flow/settings/compact.tcl`) keeps the
four macro rows with the mesh macros at the east ends of rows B and C,
against the east core edge. The plan started rows B and C 119.20 um from
the west core edge; with no spine, the 420 or so nets between the
channels could then only cross those rows on TopMetal1, and detailed
routing stalled at 3,000 to 3,500 violations (run D2). Rows B and C
therefore start at 59.60 um and hold a crossing gap of 59.60 um before
the mesh macro, which routed with 0 violations (run D7; design review,
case C6). The trials D1 to D7, among them two ways of moving the units
without macro pins out of the channels that lost timing and routing, are
in runs/compact.rst. The keep-out is free of every layer, the wells
included: the rows stop 0.24 um short of it. Each placement region's
standard-cell density is bounded at 0.70 in place of the base block's
whole-core bound (make check-regions). Pins keep the edges and order of
release 1.4 at new places. The clock tree is built to a skew bound of
0.20 ns, so that the spread from the earliest early arrival also stays
under 0.6 ns, and the pix_clk trunk climbs over rows C and B on
TopMetal1. The sign-off configuration `signoff/kasane_rpu_compact.toml`
includes both locked limit files (die area at most 2,850,000 um2, power at
most 27.0 mW) and keeps ports and pin order frozen against the release 1.4
layout.

Before release 2.0, the cover abstract of release 1.4 was tried at chip
level (make chip-trial): two copies of the block, R0 and MY, every signal
pin routed to the die edge, ended with no routing violation and no open
pin (run A1, runs/chip_trial.rst), and planted abstracts with a closed pin
fail the trial. The abstract is kept, and no release 1.4.1 is issued. The
NWell that releases 1.0 to 1.4 draw 0.10 um into their keep-out is stated
with its extent, net and the chip's clearances in the integration notes,
section 2.2.

Release 2.0 is commit 2d4b833 (the flow at 9d44629, the sign-off's
patience at 2d4b833). Its figures come from run R10, `make signoff
COMPACT_SIGNOFF_FLAGS=--release` in a fresh clone of 2d4b833 beside the
lock with an empty build folder: releases 1.0 to 1.4 rebuilt and held to
the final DEFs of runs R3, R5, R6, R7 and R8 (make check-release-def to
check-power-def), then release 2.0 built, its layout bit-identical to that
of the record run S22 (final DEF SHA-256 29f3de9f...), and signed off
with SIGNOFF PASS and the release bars, the lock check applying, its
frozen ports and pin order against release 1.4, its goals (die area
2,843,451 um2 against at most 2,850,000, power 21.13 mW against at most
27.0) and its record (17 of 17) among 31 checks, then every own check on
its layout (make compact-checks) and the function checks of the release
1.4 RTL that it carries (make power-function-checks). In R10, make signoff took 90 minutes (5,428 s) from an empty build
folder at the pinned 8 threads, beside two other release runs on the same
machine, and the gate-open build of the release 1.4 RTL gave 39.02 mW. The
first release run, R9 (a fresh clone of 5a2c2cd), rebuilt the same five
layouts and the same release 2.0 layout and passed every own check, but
its sign-off of release 2.0 failed one item: the gate-level run
+test=edges +full gave no verdict within its 20 minutes beside three other
runs (885 s in S22). The configuration now gives every tool twice its
time (patience 2, commit 2d4b833); the whole sign-off with --release in
the R9 clone at that commit (R9B) and R10 passed. In the R9 clone, after slack-only sign-offs of releases 1.0 to 1.4 (374
s), `make handoff` built all six hand-off sets in 87 minutes (5,219 s; 51,
51, 52, 55, 52 and 52 files), their model and SDC checks passing; the
release 2.0 set read the slack figures of R9's own sign-off, and the
chip-level trial passed on its cover abstract (run A4 again). `make signoff-all` (run R9A, a fresh clone of 5a2c2cd beside the lock,
brought to 2d4b833 while its release 1.1 sign-off ran; the later commits
change only the record row, the views settings and the release 2.0
sign-off configuration, which no earlier step reads), with --release for
every release, gave SIGNOFF PASS for all six releases and passed every
own check in 191 minutes (11,470 s), beside R9 and R10.

Closed for release 2.0: every check of the sign-off with its release
bars, its goals and frozen check, every own check of its layout with its
planted faults, the chip-level trial of its cover abstract and of that of
release 1.4, and its hand-off set. Open: nothing of its own; the
departure from the outline row is by design (design review, case C1), and
the listed hand-mutant misses of release 1.4 hold for its RTL.

The weaknesses of release 1.4 that concern the function hold for release
2.0 too, and these are its own:

- Channel 2 stands at 67.0 % standard-cell density, 3 points under its
  limit of 0.70, which is the base block's whole-core figure applied to
  each region, not a measured bound of these channels. The units without
  macro pins stay where the timing-driven placer puts them: both ways of
  moving them to the corridor and east of rows A and D lost timing and
  routing (runs D3 and D4).
- The global router still counts 1,616 gcell edges over capacity, mostly
  in the corridor beside rows B and C and on TopMetal1 at its reduced
  count; detailed routing closed with 0 violations.
- The timing model gives the hold of fs_tvalid 0.025 ns more than flat
  timing at the slow corner (the safe side), listed within a bound of
  0.040 ns in the model check; its cause in the model writer was not
  traced.
- The chip-level trial reaches every pin only by a straight entry at the
  pin's width (runs A1 and A4); a wider wire, a jog or a via inside a pin
  would meet the cover. TopMetal2 was allowed but not used, and the
  chip's supply straps over the blocks were not part of the trial.
- The IR figure assumes the chip's TopMetal2 straps of the integration
  notes, section 13.3, on the new die; another offset was not analysed.

## Release 2.1

Release 2.1 keeps every good tracker fix (specification section 20).
Releases 1.0 to 2.0 carry a fault: the pose fusion works on one FIX and
keeps one more waiting, and it discards a third FIX that ends its
alignment while both places are taken, so three FIX packets within about
63 pix_clk cycles lose the third without a sign (design review, case F1).
A system on those releases keeps its FIX packets at least 1 us apart,
which a tracker at 240 Hz does by far (integration notes, section 14).
Release 2.1 holds the last beat of a FIX packet at the sensor-link port,
with sns_tready low, until the FIX before it has left the waiting place,
for at most 32 sns_clk cycles; FIX packets 1 us apart are never held
(interface specification, section 4.2). The beats behind a held beat wait
with it, so an IMU packet right behind a held FIX is accepted later, and
the IMU rule of the interface specification counts from acceptance
(design review, case F2). The credit of one FIX is kept by a toggle on
each side of the crossing, the end beat is marked by a 34th FIFO bit, and
the parser never waits. A FIX is part of the pose no later than 143
cycles after its acceptance, within the 160 cycles of section 9.

The RTL patch is `eco_fix/rtl.patch`, applied after those of releases 1.1
to 1.4 to a copy of the frozen sources; the locked testbench and model run
on it with `eco_fix/tb.patch`, which only adds lines. Its additions are
three bursts of three back-to-back FIX packets in the fusion run and the
run fix_burst, which both fail on the release 2.0 RTL. The release keeps
the outline, floorplan, pin places and layout stages of release 2.0 with
the new synthesis (make fix-final); its four mode files in
`constraints/release_2_1` add the delay bound of the new crossing. Its
sign-off configuration, `signoff/kasane_rpu_fix.toml`, includes both
locked limit files and keeps ports, pins, pin order and outline frozen
against the release 2.0 layout.

Release 2.1 is commit a915b41 for its layout and sign-off, and 52467da for
its testbench additions (537251b rewords one note of the bench). Its figures come from run R11, `make signoff
FIX_SIGNOFF_FLAGS=--release` in a fresh clone of a915b41 beside the lock
with an empty build folder: releases 1.0 to 2.0 rebuilt and held to the
final DEFs of runs R3, R5, R6, R7, R8 and R10 (make check-release-def to
check-compact-def), then release 2.1 built, its layout bit-identical to
that of the record run S24, and signed off with SIGNOFF PASS and the
release bars, the lock check applying, its frozen ports, pins, pin order
and outline against release 2.0, its goals (die area 2,843,451 um2, power
21.36 mW) and its record among 31 checks, then every own check on its
layout (make fix-checks) and the function checks of release 1.4 (make
power-function-checks), which passed. make signoff ended with exit 2
after 82 minutes (4,931 s) for one item alone: its hand mutants of the
flow control (make fix-mutants) caught 7 of 10 with the first testbench
additions. Commit 52467da adds the tests that catch two more (9 of 10)
and lists the tenth as a miss; `make fix-mutants` and
`make fix-mutants-fault` pass at that commit, and the sign-off's
function checks were run again on it (run S25, on the layout of R11):
design, bench, coverage (99.8 % and 98.7 %), mutants (26 of 30 and 20 of
20) and the gate-level runs all pass. CI (.ci/run with an empty HOME) passed
on a fresh clone of 52467da in 1,082 s beside S25, and on one of
3631582 (the documents and tools list of this release) in 777 s on a
quiet machine. In the working build, `make fix-handoff`
built the release 2.1 set (52 files) after that of release 2.0, its model
and SDC checks passing, its LEF with the size, pins, order and pin shapes
of release 2.0, and the chip-level trial passing on its cover abstract.
make signoff-all and a whole make handoff were not run for release 2.1.

Closed for release 2.1: every check of the sign-off with its release bars,
its frozen check against release 2.0, its goals and record, every own
check of its layout with its planted faults, the runs that fail on the
release 2.0 RTL, and its hand-off set. Open: the hand mutant
tracker_starts_at_header (make fix-mutants-open fails on it): the framing
state reset to a header changes only a packet that the parser discards
after a reset, and shows only while a FIX taken before that reset is
owed, which no run sets up.

The weaknesses of release 2.0 hold for release 2.1, and these are its own:

- An IMU packet or COMMIT offered right behind a held FIX is accepted up
  to 29 sns_clk cycles later (design review, case F2); the statement of
  work's IMU target is met as the interface counts it, from acceptance.
- The window of 24 to 136 cycles in which a FIX reads the active K
  (interface specification, section 7.1) is derived from the RTL's
  schedule and not simulated; the testbench keeps FIX packets 200 cycles
  from a frame start that copies a new FUSION value.
- The sign-off's full draw keeps a new survivor, work_span[17] stuck at
  0, which needs history entries 2^17 ticks apart, beyond the bench's run
  time; the draw stands at 26 of 30.
- At K = 0 only the last FIX of a burst decides the picture, so the K = 0
  bursts of fix_burst show only a lost last FIX; its K = 2 steps show each
  loss. The IMU rule is not tested with FIX bursts in front of the IMU
  packets, and the FIX at the 160-cycle limit is placed after the FIX
  before it has finished; the queued worst case is placed 20 to 24 cycles
  short of the limit.
- After a reset the bench takes the first beat for a header, as the
  listed hand mutant does, so a hold on the first packet after a reset
  would pass the bench.
- The hand-off LEF differs from that of release 2.0 in the antenna values
  of 101 pins and in its obstructions; its size, pins, order and pin
  shapes are the same.
- Setup slack is +0.431 ns against +0.631 ns in release 2.0, and the
  global router counts 3,593 edges over capacity against 2,158.

## Use

The tools the project needs are the machine's `signoff` command (the
project's sign-off), the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout,
Verilator and the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command): functional sign-off with bench, coverage and mutants, flow to detailed placement, equivalence of the placed netlist, early sign-off, floorplan check and its planted fault, mutant proofs, the FIFO's Gray-pointer proof and their planted faults, and for release 1.1 the patched testbench, coverage and mutants and the synthesis of the patched RTL, and for release 1.2 the flow to detailed placement with the spare-cell check and its four planted faults on the placed layout, and for release 1.3 the patched testbench and coverage, the synthesis of the patched RTL and the change file derived from the placed release 1.2 layout (make metal-change-placed), and for release 1.4 the locked testbench with its additions and coverage on the patched RTL, the synthesis of the patched RTL, the bank check and the read rate with their planted faults, and the check that the testbench patch only adds lines with its planted patch, and for release 2.0 the flow to detailed placement with its floorplan check, the region-density check and their planted faults, and for release 2.1 the locked testbench with its additions and coverage on the patched RTL and the check that its testbench patch only adds lines. CI reads the release 1.2 pin places from their kept copy (flow/settings/pin_places_1_1.tsv), because it builds no release 1.1 layout; `make check-pin-places` holds that copy to the layout. The ECO's layout stages, the release 1.2 routing, the release 1.3 and 1.4 layouts, the release 2.0 routing, the sign-offs, their own checks, the mutants of releases 1.3 and 1.4, the hand mutants and the gate-open build are left out of CI for time; `make signoff` and `make signoff-all` run them, the release 1.4 hand mutants and gate-open build among them, but the hand mutants of releases 1.1 and 1.3, which `make eco-mutants` and `make metal-mutants` run. The change file of the routed release 1.2 layout can differ from that of the placed one in which cell of a group it takes, because the placed layout has no tie wires over the spare pins. |
| `make place` | synthesis, outline, floorplan, grid, scan, placement and placed timing |
| `make final` | clock trees, routing, fill, slew ECO rounds, final database, GDS and picture |
| `make eco` | the slew ECO rounds alone, from the filled layout |
| `make views` | hand-off views (GDS, LEF, netlists, pin order, SPEF per RC corner, SDC and Liberty per mode and corner, timing reports) and their checks: every model arc against flat timing, and each SDC alone against the sign-off's slack (`SIGNOFF_REPORT`, by default `build/signoff/kasane_rpu/report.json`) |
| `make handoff` | the seven hand-off sets: `make views`, the clock and trunk checks and the set in `build/kasane_rpu/handoff` with its manifest for release 1.0, then `make eco-handoff`, `make spare-handoff`, `make metal-handoff`, `make power-handoff`, `make compact-handoff` and `make fix-handoff`; each set needs the sign-off report of its release (`build/signoff/NAME/report.json`), at least from `signoff run ... --only slack` |
| `make signoff` | releases 1.0 to 2.0 rebuilt and held to the final DEFs of runs R3, R5, R6, R7, R8 and R10 (`make check-release-def check-sync-def check-spare-def check-metal-def check-power-def check-compact-def`), then `make fix-final`, the whole `signoff run` of release 2.1 (`FIX_SIGNOFF_FLAGS`), `make fix-checks`, `make fix-function-checks` and the function checks of the release 1.4 RTL that release 2.1 carries (`make power-function-checks`). Run time: see the Release 2.1 section. |
| `make signoff-all` | all seven releases signed off in full: release 1.0 with its own checks, `make eco-checks`, `make spare-checks`, `make metal-checks`, `make power-checks` and `make power-function-checks`, then release 2.0 with `make compact-checks`, then release 2.1 with `make fix-checks` and `make fix-function-checks`, each sign-off with its flags. Run time: see the Release 2.0 section. |
| `make chip-trial chip-trial-fault` | the chip-level pin-access trial of a hand-off abstract (`CHIP_LEF`, default the release 1.4 set): two copies of the block, R0 and MY, every signal pin routed to the die edge, no routing violation and no open pin (`scripts/check_chip_route.py`); its planted cuts and closed-pin abstracts must fail |
| `make compact-final compact-checks compact-handoff` | release 2.0: the release 1.4 netlist laid out in the compact outline in `build/kasane_rpu_compact` (`compact-global`, `compact-place` and `compact-groute` stop earlier); its own checks (clock and trunk with both skew counts, floorplan with the planned macro places, region densities, keep-out on every layer with NWell, scan shift, four-state reset, spare cells, pin order against release 1.4, each new check with its planted fault, and `compact-density`, the densities at placement, global route and the final layout); its hand-off set with its own cover abstract and the chip-level trial of that abstract |
| `make fix-src fix-synth fix-function fix-final fix-checks fix-handoff` | release 2.1: the sources with the patches of `eco_fix/` after those of release 1.4 in `build/kasane_rpu_fix/src`, their synthesis with the mode files of `constraints/release_2_1`, the sign-off's function checks on them, the layout with the release 2.0 stages and pin places, the own checks of release 2.0 on it with the pin order of release 2.0, and its hand-off set with its LEF compared pin by pin with release 2.0 |
| `make fix-mutants fix-mutants-open fix-mutants-fault fix-function-checks` | the hand mutants of the flow control against every run of the bench, four side by side (`tests/mutants/fix`); the listed miss, on which the target fails; a surviving mutant failing the target; and these with the testbench-patch check |
| `make check-regions check-pin-order compact-sources` | starting utilization and the density of each placement region of a DEF (`REGIONS_DEF`); pins on the edges and in the order of release 1.4; the feed points of the IR check for release 2.0 |
| `make power-src power-synth power-function power-mutants` | release 1.4's sources with the patches of `eco/`, `eco_metal/` and `eco_power/` in `build/kasane_rpu_power/src`, their synthesis, the sign-off's function checks on them (`CI_CHECKS`), and the hand mutants of the gating against all 12 runs (`make power-mutants-open` runs the listed misses and fails on them) |
| `make power-final power-checks power-function-checks power-handoff` | the release 1.4 layout with the stages of release 1.2 and the pins at their release 1.3 places; its own checks (clock and trunk, floorplan, macro places, scan shift with the new chain order, four-state reset, spare cells with their planted faults, pin places); the bank check, read rate, testbench-patch check, hand mutants and the gate-open build's power run; the hand-off set with the cover abstract |
| `make check-bank read-rate check-tb-patch check-cover` | the gated bank against the release 1.3 bank with the kit's macro model; the reads of each bank at the macro pins in the workload run of releases 1.3 and 1.4; the testbench patch removes and changes no line; the cover abstract against the layout (with `FINAL`) |
| `make power-open-final power-open-power` | the release 1.4 sources with the read gate forced open, laid out, and their power run, which must miss the goal of 27.0 mW |
| `make metal-src metal-synth metal-function metal-mutants` | release 1.3's sources with the patches of `eco/` and `eco_metal/` in `build/kasane_rpu_metal/src`, their synthesis, the patched testbench, coverage and mutants, and the hand mutants of the new logic; `make metal-mutants-open` runs the one that no run can catch (the active bit reset to 1) and fails |
| `make metal-change metal-final` | the change file from the two syntheses and the release 1.2 layout, then the release 1.3 layout: stubs cut, branches routed with every other wire held, splice, bridges and checks, GDS and the picture of the changed area |
| `make metal-checks metal-paths metal-handoff` | the own checks of release 1.3 (clock and trunk, floorplan, macro places, scan shift with the release 1.2 chain order, four-state reset, spare cells with the change file, kept wires, mask list, each with its faults); the slack through every touched net in releases 1.2 and 1.3; the release 1.3 hand-off set with its change file, spare-cell map and mask list, its LEF and constraints held to those of release 1.2 with each change named in the manifest |
| `make spare-place spare-final` | release 1.2: the release 1.1 synthesis laid out with its pins at their release 1.1 places, the spare-cell groups and the spare clocks and resets, to placement or to GDS and picture, in `build/kasane_rpu_spare` |
| `make spare-checks spare-handoff` | the own checks of release 1.2 (clock and trunk, floorplan, macro places against release 1.0, scan shift, four-state reset, spare-cell check and its faults, kept pin places); its hand-off set with the spare-cell map, its pin order and LEF pins compared with release 1.1 and the obstructions with release 1.1's LEF |
| `make check-spare spare-map spare-picture` | the spare-cell check on the final layout (`SPARE_STAGE=6_placed` for the placed one), the spare-cell map, and the picture of the groups among the macros |
| `make eco-src eco-synth` | the frozen RTL, model and testbench copied to `build/kasane_rpu_sync/src` with the patches of `eco/`, and the patched RTL synthesized with the frozen settings |
| `make eco-final` | the ECO patch derived from the two syntheses and the release 1.0 layout, the four layout steps (placement, routing with held wires, splice, fill and checks), the slew rounds, GDS, picture and a close view of the new cells |
| `make check-abstract` | every shape of the release 1.1 layout, unbloated, with the metal of its signal vias, against the obstructions and pins of the release 1.0 LEF, and the size and pins of both compared (part of `make eco-checks`) |
| `make eco-function eco-mutants eco-paths eco-handoff` | release 1.1's function checks; the hand mutants of the new logic; slack at every endpoint that the ECO touched, in both releases; the abstract fit, then the release 1.1 hand-off set with the release 1.0 LEF, its LEF and pin order compared with release 1.0 by checksum, and the abstract written from the new layout compared with that LEF |
| `make check-scan check-reset-x` | scan shift through every chain, four-state reset check |
| `make em-density` | peak current density of the supply nets per layer, from the last sign-off's IR output, against the kit's limits (an analysis for the integration notes) |
| `make mutant-proofs` | proofs that two mutation survivors are equivalent to the frozen RTL: the line setup's pitch step compare (equivalence checker) and the mesh fraction bit (miter in tests/mutants/formal/ with SymbiYosys, and the mesh_start pacing that it assumes); `mutant-proofs-open` runs the proof of the video-timing constant, which ends inconclusive, and fails (runs/mutants_yosys.rst) |
| `make check-fifo-gray` | proof by k-induction that the sensor-link FIFO's pointers cross as Gray codes and change at most one bit per edge of their own clock outside reset and clear (tests/formal/fifo_gray.sv) |
| `make check-compact-def-fault fix-mutants-fault check-regions-fault check-macro-places-fault check-pin-order-fault check-power-def-fault chip-trial-fault check-bank-fault read-rate-fault check-tb-patch-fault check-cover-fault power-mutants-fault check-metal-def-fault check-spare-def-fault check-metal-spare-fault check-metal-keep-fault check-masks-fault check-sdc-reference-fault check-sync-def-fault check-spare-fault check-macros-fault views-pessimism-fault check-lef-pins-fault check-release-def-fault check-handoff-same-fault check-abstract-fault check-splice-fault check-floorplan-fault check-clock-fault check-scan-fault check-scan-order-fault check-reset-x-fault views-fault views-model-fault views-sdc-fault views-limit-fault em-density-fault mutant-proofs-fault check-fifo-gray-fault` | each own check run on its planted bad input, where it must fail |

The build folder is `build/`. The documents are in `doc/`: the design
specification, the interface specification, the integration notes and the
design review. Run records are in `runs/`.
