.. ============================================================================
.. runs/power_change.rst
.. Band-read gating of release 1.4
.. ============================================================================

=============================================
Run Record: Band-Read Gating of Release 1.4
=============================================

Release 1.4 reads a band macro only when its word is not already held on
the macro's outputs (Kasane-RPU Design Specification, section 18). The
RTL patch eco_power/rtl.patch applies after those of eco/ and eco_metal/
to a copy of the frozen sources, and make power-final lays the release 1.4
synthesis out with the stages of release 1.2 in build/kasane_rpu_power,
with the pins at their release 1.3 places. The function of release 1.3 is
held by its locked testbench and reference model, with the additions of
eco_power/tb.patch.

1 Mutants before the layout
===========================

The sign-off's function checks ran on the patched RTL before any layout
(run U1: lock, design, bench, coverage and mutants). Bench, coverage
(99.8 % of lines, 98.6 % of branches) and the control draw passed, and
the full draw failed at 25 of 30 (2 more proved equivalent), under the bar
of 26. Four of the survivors are those of every release
(runs/mutants_yosys.rst). The fifth is the one mutant that the draw takes
from rpu_band_bank, and it landed on the gating, as design review case P3
expected.

==========================================  ==========================================
Drawn mutant in the new logic               Verdict
==========================================  ==========================================
u_bank_l1_r1_w1: ~pin_write inverted in     survived the locked testbench (run U1)
read_held (read_held = held & pin_write &   and the two roll poses of the additions
(pin_addr == held_addr))                    (make power-mutants); caught by
                                            +test=edges +full with the mesh passes
                                            (runs U2, S20 and R8)
==========================================  ==========================================

Run U2 is the same function check with the final additions (design,
bench, coverage and mutants): the full draw stands at 26 of 30 (86.7 %)
and the control draw at 20 of 20, with the four survivors of every
release. This mutant never gates a read, but it drops a write of the
fill when the bank's held flag is set and the write address equals held_addr, which is
the first write after a read of the same address. The bank check finds it
at once (605,274 mismatches in 1.1 million cycles). At the top it needs
the last read of a line in that bank to fall on word 1 of the row that
the fill replaces next, which the locked runs never make.

The hand mutants of the gating (tests/mutants/power) were run against the
locked testbench first and then with the additions of eco_power/tb.patch
(make power-mutants), which run the patched sources through all 12 runs
and name each run that catches a mutant.

==================================  ===============================  ===============================
Hand mutant                         Locked testbench                 With the additions
==================================  ===============================  ===============================
held_write_clear_lost               survives all 12 runs             caught by +test=edges +full
held_stuck_after_read               survives all 12 runs             caught by +test=edges +full
compare_top_bit_ignored             survives all 12 runs             caught by +test=edges +full
compare_high_bits_ignored           caught by 11 runs                caught by all 12
held_addr_not_loaded                caught by all 12                 caught by all 12
drawn_pin_write_inverted            survives all 12 runs             caught by +test=edges +full
==================================  ===============================  ===============================

Three hand mutants stay listed misses in tests/mutants/power_open, and
make power-mutants-open fails while they survive. held_stuck_0 and
read_held_stuck_0 only add reads: the bank reads the held word again and
returns it, so no port can show them, and the bank check fails them on its
read-rate bound instead. held_scan_clear_lost shows only when scan_en rises
outside reset, which in the final netlist shifts every scan chain, so no
run of the testbench may do it; the bank check finds it (339 mismatches).

2 Testbench additions
=====================

eco_power/tb.patch adds lines to the locked testbench and removes or
changes none (make check-tb-patch, which fails on the planted patch
tests/cases/tb_patch_removes.patch with one line changed). Its stimulus
sits at the end of the existing run +test=edges +full, so the bench keeps
its 12 runs. A 48-line timing with row-dependent content on both layers
is shown with three poses. A roll of about -80 degrees turns each
layer-0 line into a short run from the bottom of the band window to its
top, so the last read of line y and the first of line y + 1 fall on one
bank address with the fill's write of row y + 13 between them. A roll of
about 1.7 degrees with a pitch of about 17 rows makes the two addresses
differ only in bit 8. Two more passes load a mesh whose y offset falls
from 0 to -30 pixels across the first mesh column, with layer 0 not
seeded: each line's last valid layer-1 read is then word 0 (x offset 0)
or word 1 (x offset 16 pixels) of row y - 11, whose slot the fill
rewrites next with row y + 13, and lines y + 13 to y + 24 read that word
again. These passes catch the drawn mutant in each of the four layer-1
banks. Guards count the pixels that each pose
shows, so a pose that shows nothing fails.

3 Bank check and read rate
==========================

make check-bank drives the gated bank and the release 1.3 bank, renamed,
with the kit's macro model behind the same wrapper, on one random request
stream: reads and fill writes mixed, runs of equal addresses, writes of
the same and of other addresses between equal reads, rd_en with wr_en,
masked taps, and pix_rst_n and scan_en in mid-run. pix_a and pix_b were
equal in every one of 1,100,000 cycles after reset. The gated bank issued
97,947 of 912,043 requested reads, under the bound of 107,379 that counts
every read a correct gate must issue (a new address, the first read after
a write, a scan_en cycle or a reset, and the first read). Its planted
faults fail as they must (make check-bank-fault): the gate forced open on
the bound alone (0.9995 of the requests issued, no mismatch) and a lost
write clear on the compare (499,140 mismatches).

make read-rate counts the reads at the macro pins of each bank in the
workload run of the locked testbench with a monitor beside the bench
(tests/bank/read_rate_monitor.sv), for releases 1.3 and 1.4 alike. Each
bank has 1,920 writes in the 173,131 cycles of the run.

=================  =========  ==================  ==================  =====
Bank               Requested  Reads, release 1.3  Reads, release 1.4  Saved
=================  =========  ==================  ==================  =====
u_bank_l0_r0_w0    64,487     64,487 (0.3725)     3,982 (0.0230)      93.8 %
u_bank_l0_r0_w1    64,456     64,456 (0.3723)     3,997 (0.0231)      93.8 %
u_bank_l0_r1_w0    65,006     65,006 (0.3755)     3,989 (0.0230)      93.9 %
u_bank_l0_r1_w1    64,958     64,958 (0.3752)     4,025 (0.0232)      93.8 %
u_bank_l1_r0_w0    64,390     64,390 (0.3719)     4,255 (0.0246)      93.4 %
u_bank_l1_r0_w1    64,128     64,128 (0.3704)     4,287 (0.0248)      93.3 %
u_bank_l1_r1_w0    64,254     64,254 (0.3711)     4,250 (0.0245)      93.4 %
u_bank_l1_r1_w1    64,060     64,060 (0.3700)     4,286 (0.0248)      93.3 %
=================  =========  ==================  ==================  =====

The figures in brackets are reads per cycle. The check fails where a bank
of release 1.4 issues more than 0.40 of the reads of its release 1.3
bank, the share that the power goal leaves (27.0 mW out of 39.20 mW with
20.6 mW of band reads), and with the gate forced open it fails on every
bank (make read-rate-fault). A_REN is high while the macro is idle in
0.966 of the cycles of release 1.4, against 0.617 in release 1.3.

4 Gate forced open
==================

Run O1 is a whole layout of the release 1.4 sources with
tests/cases/power_gate_open.patch (read_held tied to 0, so every read is
issued) made by make power-open-final, and its power run by make
power-open-power (signoff run --only power with its own folder).

::

   PASS  power        4 of 4 items passed
   figures: power_mw=39.024
   power-open-power: 39.02 mW with the gate forced open, goal 27.0 mW

It misses the goal by 12.0 mW, so the power check measures the gating.
A_REN stays NOT write in both builds; with an A_REN that followed the
issued reads the sign-off would have reported the read energy as the
square of the read rate (design review, case P2).

5 Layouts
=========

Six layouts of release 1.4 were built. Each found one problem, which the
next fixed; the trial sign-offs S17 to S19 read the layouts L1 to L3 and
S20 is the whole sign-off that recorded the figures of release 1.4 in
runs/signoff.csv.

=====  ===========================================  ==================================================
Run    Change                                       Result
=====  ===========================================  ==================================================
L1     first layout of the release 1.4 synthesis    global placement stopped: the repair had folded
                                                    the synthesized inverter of scan_en into the
                                                    test-control tree (rule: inverter of scan_en);
                                                    then global routing stopped on a strong buffer
                                                    after the dont_touch port buffer of sns_tdata[22]
                                                    (rule: strong buffer on the loads). Trial S17:
                                                    the instance and net of the new inverter had one
                                                    name, which the netlist reader refused, and
                                                    A_DIN[28] of u_bank_l1_r0_w1 was 0.646 ns
                                                    against its limit of 0.5952 ns
L2     inverter renamed; macro input aim in the     trial S18: every check but electrical (sns_rst_n
       slew ECO with a buffer at the pin            met a gate with no buffer) and mutants (25 of
                                                    30); power 21.67 mW, setup +0.641 ns, hold
                                                    +0.055 ns
L3     late port buffer                             electrical passes (S19, stopped in DRC); the late
                                                    rule also hit three scan inputs of release 1.2
                                                    whose lone buffer became an inverter, which
                                                    moved the release 1.2 layout
L4     an inverter in place of the lone buffer      S20 (--record): SIGNOFF PASS, 30 checks, power
       counts                                       21.67 mW, setup +0.475 ns, hold +0.044 ns aged,
                                                    +0.048 ns fresh; the own trunk check failed on 3
                                                    trunk nets that the six rounds of detailed
                                                    routing left off their layers
L5     twelve trunk rounds (not kept)               2 trunk nets still off after 12 rounds: the
                                                    rounds oscillate between 13 and 42 nets
L6     six trunk rounds again; the slew ECO         the slew ECO routed the 3 nets again in its
       routes the strays again                      first round and the 5 that this left in its
                                                    second; own checks pass; released in R8
=====  ===========================================  ==================================================

Releases 1.0 and 1.2 were rebuilt with each rule in the working build and
came out bit-identical to R3 and R6, but for L3, which moved release 1.2
and was corrected in L4.

6 Power by group
================

The sign-off's power run at the slow corner on the workload run gave the
figures below for releases 1.3 (run R7) and 1.4 (run R8), summed by group
of instances from power/instances.tsv of each run by
scripts/power_groups.py. The clock tree is the trunk, tree and leaf
buffers with the clock gates; the logic holds every other standard cell,
the registers' clock pins included.

=============  ===========  ===========  ========
Group          1.3 (R7)     1.4 (R8)     Change
=============  ===========  ===========  ========
Band macros    20.39 mW     2.60 mW      -17.79
Mesh macros    0.22 mW      0.22 mW      0.00
Clock tree     5.28 mW      5.36 mW      +0.08
Logic          12.77 mW     12.95 mW     +0.18
Spare cells    0.54 mW      0.55 mW      +0.01
Block          39.20 mW     21.67 mW     -17.53
=============  ===========  ===========  ========

The block is 5.33 mW under the goal of 27.0 mW and 1.3 mW under the
planning figure of about 23 mW. The band macros of release 1.4 come out
0.2 mW over the 2.38 mW that the pin counts of make read-rate and the
Liberty energies give, because the sign-off's rule of independent pin
duties counts reads at 0.034 of the cycles against the 0.024 counted
(specification section 18.4). The static drop falls from 0.915 mV to
0.849 mV.

7 Sign-off
==========

S20 is the whole sign-off of layout L4 with --record, which wrote the
figures of release 1.4 into runs/signoff.csv: SIGNOFF PASS, 30 checks,
with all 862 rules of the DRC deck (0 markers), setup +0.475 ns, hold
+0.044 ns aged and +0.048 ns fresh, power 21.67 mW.

Run R8 is make signoff POWER_SIGNOFF_FLAGS=--release in a fresh clone of
commit 46705a5 with an empty build folder. It rebuilt releases 1.0 to 1.3
bit for bit (check-release-def, check-sync-def, check-spare-def and
check-metal-def against R3, R5, R6 and R7), built layout L6 of release
1.4 (final DEF sha256 874bce86..., the same as in the working build), and
signed it off with the release bars. The lines that bear on the change
were these.

::

   PASS  electrical   37 of 37 items passed, 198 s
   PASS  slack        72 of 72 items passed, 216 s
   PASS  frozen       4 of 4 items passed, 225 s
   PASS  lvs          11 of 11 items passed, 809 s
   PASS  drc          3 of 3 items passed, 882 s
   PASS  power        4 of 4 items passed, 968 s
   PASS  mutants      2 of 2 items passed, 1484 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kasane_rpu_power: 30 passed; not applicable: lock, rebuilt, levels, faults

Its figures: setup +0.479 ns (func_aged, slow), hold +0.045 ns aged and
+0.048 ns fresh (fast), worst data transition 0.675 ns, 39,888 cells,
708,416 um2 of standard cells, 2.54 m of signal wire, power 21.67 mW
(goal at most 27.0), static drop 0.849 mV. The lock check is not
applicable in a fresh clone outside the project's own folder, and the
release bars run the DRC deck's 590 rules without the kit's extra rules.
Then make power-checks passed on the layout (clock and trunk, floorplan,
macro places against release 1.0, scan shift through the 8 chains with
the new chain order, 6,033 flip-flops, four-state reset on the RTL and
the final netlist, the spare-cell check with its four planted faults, the
pins at their release 1.3 places), and make power-function-checks passed:
the bank check and read rate with their planted faults, the testbench
patch check with its planted patch, the six hand mutants caught and the
planted survivor failing power-mutants-fault, and the gate-open build
built again with the current flow, 39.02 mW. make signoff took 3,629 s.

In the same clone, after slack-only sign-offs of releases 1.0 to 1.3
(254 s), make handoff built all five sets in 3,687 s: 51, 51, 52, 55 and
52 files. The release 1.4 set passed its model check (12 models) and SDC
check, its cover check (6 of 6 items) and the planted faults of the cover
check, holds the pin order file of release 1.3 by checksum, and its LEF
has the size, pins, pin order and pin shapes of the release 1.3 LEF with
new antenna values on 107 pins.

::

   cover: PASS, 6 of 6 items pass, 1.6 s
   check-cover-fault: the check failed on every planted fault as it must
   check handoff_same PASS  1 of 1 required files the same
   check lef_pins PASS  size, pins, pin order and shapes of build/kasane_rpu_power/handoff/kasane_rpu.lef are those of build/kasane_rpu_metal/handoff/kasane_rpu.lef

Run R8A is make signoff-all with --release for every release in another
fresh clone of commit 46705a5, side by side with R8. It gave SIGNOFF PASS
for all five releases and passed the own checks of each layout in 8,232 s;
its release 1.4 layout is that of R8 (sha256 874bce86...), with the same
figures. Its own clock check of the release 1.3 layout gives 0.443 ns of
pix_clk skew (func_aged, slow corner).

8 Not checked and weaknesses
============================

- The hand mutants held_stuck_0 and read_held_stuck_0 only add reads and
  cannot be seen at the ports, and held_scan_clear_lost needs scan_en
  outside reset; they stay listed misses, found by the bank check alone.
- The drawn mutant and three stale-word hand mutants are caught by the
  run +test=edges +full alone, because the poses and the mesh of the
  additions fix the geometry that shows them. The mesh passes reach the
  layer-1 banks only, where the draw fell.
- The bank check's bound sits about 9,400 reads (1 %) above the reads of
  the correct gate, so a fault that adds fewer reads than that passes it,
  and its stream drives taps on idle cycles, which the sampler never does.
- The sign-off's power run takes each macro energy from the pin duties as
  if independent (specification section 18.4). The reported band-macro
  power is close to the sum of the counted reads, writes and idle energy,
  but its read and write terms are not.
- The cover abstract touches the pin shapes with no gap; the chip router's
  access to the pins through it was not tried. The edge cells west of the
  keep-out draw NWell 0.1 um into it, as in every release.
- Counted from the earliest early arrival, the pix_clk spread is 0.612 ns
  (own clock check, func_aged, slow corner), over 0.6 ns on that count,
  with the cause of releases 1.2 and 1.3; the skew that the limit judges
  is 0.407 ns.
- The record row comes from S20 on layout L4, whose detailed routing left
  three trunk nets off their layers. The released layout L6 differs from
  it in the routes of those nets alone, and R8 holds it to that row within
  the record's 2 %.
- The gate-open build O1 was laid out before the late port buffer and the
  trunk reroute of the slew ECO; make power-function-checks builds it again
  with the current flow in every make signoff (R8).
