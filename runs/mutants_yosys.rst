.. ============================================================================
.. runs/mutants_yosys.rst
.. Mutation check baseline and survivors
.. ============================================================================

=================================================
Run Record: Mutation Check Baseline and Survivors
=================================================

1 Baseline
==========

The mutation check reads the RTL through Yosys and first runs every bench
run with no mutant on. At commit 53bb3a2 the workload run failed there,
while the same bench passed on the RTL in Verilator and in the project's
simulator.

.. code-block:: text

   error run: with no mutant on, run test=workload of kasane_rpu_tb does not pass on the
   RTL as Yosys reads it: BENCH FAIL, after: BENCH MISMATCH cycle 41952 H 22 V 22:
   px_data d9/ca ...
   BENCH SUMMARY test workload seed 1: 173131 cycles, 173095 compared, 122879 lit pixels,
   33065 mismatches

Each module read alone through Yosys, with the rest as written, passed.
The band fill could not be read alone, because its variable part-select
write of a slot tag (slot_tag[6*slot_index +: 6]) became a bit-wise mux
cell that the written netlist cannot express. That write was rewritten as
a loop over the 48 slots with an index compare, which states the same
behaviour, and the baseline then passed (commit 360c0dc). The synthesized
netlist had been proved equal to the RTL before and after the change.

2 Survivors
===========

With the baseline passing, 25 of 30 mutants of the full draw were caught
(85 % needed) and one of the control draw survived. Three tests were
added to existing runs: ignored payload bits that carry a register
address between a staged write and its commit (packets), rows cut in
44-line frames so that a slot of the same frame is reused (fill_errors),
and a steep mesh loaded in vertical blanking (timing). The result at
commit 45b565f is listed below.

=======  =================  ==============  =====
Draw     Caught             Needed          Run
=======  =================  ==============  =====
all      26 of 30 (86.7 %)  85 %            S5
control  20 of 20 (100 %)   70 %            S5
=======  =================  ==============  =====

Four survivors remain. Three were shown equivalent at the ports by
reasoning, not by proof: a step compare of the line setup that only differs
for step codes the enumeration never takes, a video-timing constant that
adds a pass on the first blanking line whose outputs are forced to zero,
and a mesh fraction bit whose only use reloads a value already held. The
fourth needs two history points 2^17 ticks apart, about 134 million
cycles, which no short run reaches. The margin is therefore zero: a new
draw can fall below 26.

3 Proofs of the survivors
=========================

The mutation report of a later sign-off run on the frozen RTL names the
same four survivors of the full draw as run S5, with 26 of 30 caught and
20 of 20 in the control draw. Each survivor is stated as a patch in
tests/mutants/. The results are listed below; section 4 gives the miter
proofs that stand in where the equivalence checker gave no answer.

===  ================================  ==============================  ========================================
No.  Place                             Change                          Result
===  ================================  ==============================  ========================================
3    rpu_line_setup.sv:208             step[3] stuck at 0 in the       equivalent at the ports of
                                       STEP_PITCH compare of the sum   rpu_line_setup, proved by the
                                                                       equivalence checker in 2 s
7    rpu_video_timing.sv:62            v_active - 12'd1 becomes        not proved: the top-level proof was
                                       v_active - 12'd0                inconclusive (section 5)
21   rpu_mesh.sv:334                   frac_x[0] stuck at 1            equivalent at the ports of rpu_mesh
                                                                       with mesh_start as the block paces it,
                                                                       proved by a miter with k-induction in
                                                                       17 s; the pacing proved on the
                                                                       block's own RTL in 1 s (section 4)
28   rpu_pose_fusion.sv:645            work_span[17] stuck at 0        not reached: needs 2^27 cycles
===  ================================  ==============================  ========================================

Mutant 3 is proved at the ports of rpu_line_setup by the equivalence
checker, from reset, with registers free and scan_en held at 0
(tools/README.rst gives the job), for every sequence on its inputs, so it
holds at the block's ports too. The proof lets the one unknown constant
that the reference of the frozen RTL holds take any value. Without help
the checker found no relation between the registers and stopped after
969 s. Its hints state that the step code never exceeds STEP_SINE_WIDTH (8)
and that two pairs of multiplier sign bits are equal, and the checker
proves these with the rest. make mutant-proofs then ends as below.

.. code-block:: text

   line_setup_pitch_step synthesis: exit 0 after 1 s: Verdict: EQUIVALENT (exit 0): ...
   line_setup_pitch_step mutant: exit 0 after 1 s: Verdict: EQUIVALENT (exit 0): ...
     mode reset, with registers free (not paired one to one), assuming inputs held
     at constants: scan_en=0; the run starts from a reset, 4 ticks of clk: rst_n=0

The check was seen to fail on a planted mutant that sets bit 0 of
CENTRE_V (make mutant-proofs-fault), which must end with a difference.

.. code-block:: text

   line_setup_centre_fault mutant: exit 1 after 5 s: Verdict: NOT-EQUIVALENT (exit 1)
     Found difference for PO: ls_v0[0] (index 0)

Mutant 28 needs a span of at least 2^17 ticks between two adjacent points,
that is, no IMU packet for 2^17 ticks after a history push. A tick is 1024
pix_clk cycles of the fixed prescaler, which only pix_rst_n clears along
with the history, so 134,217,728 cycles (1.155 s of device time) must be
simulated. The bench runs at 0.58 to 1.18 ms of simulated time per second
in the mutation check, so one such run takes 16 to 33 minutes, against
the 40 s allowed for all runs together. The mutant stays a weakness of the
bench.

4 Miter Proofs of the Mesh Fraction Bit
=======================================

In the block, mutant 21 reloads offset_step at fractions 19 and 39 of each
40-pixel segment instead of 39 alone, and the step registers change only
at fractions 22 and 31, so the extra reload takes the value already held.
Unpaced, it differs at the ports of rpu_mesh: the equivalence checker
found a difference at offset_x[10] in frame 1764 of a trace whose
mesh_start pulses come a few tens of cycles apart. With a wrapper that
dropped any mesh_start within 1400 cycles of the last, and hints for the
counters, the step registers and the mutant's fraction (commit c957601,
tests/mutants/rpu_mesh_paced.sv and its hint files), the checker was
inconclusive after 821 s of a 1200 s budget, and after 1686 s of a 2400 s
budget. Its report showed the counter invariants inductive, but not those
on the step registers, which stand behind clock gates.

The proof now runs outside the equivalence checker, with Yosys and
SymbiYosys (scripts/mutant_miter.sh). The miter
tests/mutants/formal/mesh_frac_x_miter.sv holds the frozen rpu_mesh and
the mutant copy, renamed rpu_mesh_mutant, fed from the same ports with
scan_en at 0 and mesh_start paced at 1400 cycles.

- Clock gates: scripts/ungate_rtlil.py gives every register behind a gate
  of the kit's latch clock gate a clock enable equal to the gate's GATE
  input, and removes the gate; it stops on any gate whose SCE is not the
  constant 0 or whose output reaches anything but a register clock. The
  latch passes a clock edge exactly when GATE was high in the cycle before
  it, which is what the enable samples.
- SRAM macros: each macro cell is removed, so that its read data is a free
  value, and the miter assumes the read data of the two copies equal and
  asserts their enable, write, address and write data pins equal. A run
  with real macros is one of the runs of this miter, so the proof covers
  it.
- Assertions: the mesh_wr_ready and offset outputs, the SRAM pins, every
  register of the mutant against the frozen copy, and the invariants that
  make them inductive: the sequencer and the offset run count the cycles
  since the last start, the fraction is the run count modulo 40, the held
  step equals the pending step up to fraction 22, and the mutant's count is
  the fraction modulo 20. Every one is proved; none is assumed.

k-induction at depth 2 with Yices proves all of them.

.. code-block:: text

   mesh_frac_x prove: 12 gates, 30 registers given enables, 0 enables joined;
     sby exit 0 after 17 s: PASS
     engine_0 (smtbmc yices) returned pass for basecase
     engine_0 (smtbmc yices) returned pass for induction
     successful proof by k-induction.

The pacing is the miter's only assumption on its inputs.
tests/mutants/formal/mesh_start_pacing.sv holds the block's configuration
registers and video timing with every configuration write free, and
proves by k-induction that a mesh_start never follows the last within
1400 cycles. Its invariants state that the active line length is legal
from reset on, that the counters rest at 0 while the timing is stopped,
that the copy that stops or changes the timing lands at the end of a line,
and that a start comes 80 cycles before the end of a line. The same
harness proves a gap of 1600 cycles, the shortest legal line, and a claim
of 1601 cycles is not inductive.

Both proofs were seen to fail on planted bad inputs (make
mutant-proofs-fault): a mutant that adds to the fraction bit an idle
offset of 1 instead of 0 fails the miter's bounded check of 12 cycles at
step 2, and the pacing harness with a gap of 1601 cycles is not proved. A
hand run of a third planted mutant, which also reloads the step at the
mutant's fraction 25 (after the steps have changed), failed the induction
on the offset_step assertion, as it must.

.. code-block:: text

   mesh_frac_x_fault bmc: ... sby exit 2 after 1 s: FAIL
     failed assertion ... mesh_frac_x_miter.sv:87.5-87.39 step 2
   mesh_start_pacing prove: ... sby exit 4 after 0 s: UNKNOWN
     engine_0 (smtbmc yices) returned FAIL for induction
   mutant-proofs-fault: every proof found its planted fault, as it must

Both miter proofs and their faults run in make ci. A bounded check of the
fraction-25 mutant over 115 cycles from reset was stopped at step 85 after
31 minutes with Yices, and at step 79 after 20 minutes with ABC's bmc3, so
the planted faults of make mutant-proofs-fault are ones that show within a
few cycles.

5 The Video-Timing Constant
===========================

Mutant 7 adds a line pass after the last active line: pose take, mesh
pass and sampler run for setup_y = V_ACTIVE. The line setup results are
replaced at the next take, and frame_render stays as it is because
setup_y is not 0. The mesh restarts its row count at line 0. The sampler
output of that line is forced to 0 with px_de low. The mesh reads hold
mesh_wr_ready low for one cycle in 40, which delays a pending mesh write
by one cycle and stops the parser taking a beat in that cycle.

The parser's mesh write is a register, so the beat that it holds back is
one that became visible in the cycle after the beat of the mesh write. The
FIFO's write pointer crosses to pix_clk through a synchronizer, and at the
specified sns_clk of 20 ns against 8.6 ns of pix_clk two beats become
visible at least two pix_clk cycles apart, so no beat is held back and no
port differs. This argument rests on the ratio of the two clocks. With
sns_clk free, as the equivalence checker treats two clocks, beats can be
visible in adjacent cycles, and the one-cycle delay can then reach the
arrival cycle of an IMU packet, which sets the tick of its history point.
The mutant is therefore, by this reasoning, equivalent only under the
specified clock ratio, and a proof at the ports with free clocks is not
expected to end. No run has shown such a difference.

The proofs at the ports of kasane_rpu (two clocks, both resets, registers
free) ended as below. The first two are from the previous sessions' make
mutant-proofs-open; the third gave the checker 6 threads and three hours.

=====  ========  ========  ===========================================
Try    Threads   Budget    Result
=====  ========  ========  ===========================================
1      4         2400 s    inconclusive after 2011 s
2      4         1200 s    inconclusive after 848 s
3      6         10800 s   inconclusive after 6668 s
=====  ========  ========  ===========================================

The third try used up the share of its budget that the checker gives the
search for a relation between the registers, found none, and found no run
in which the designs part:

.. code-block:: text

   video_timing_next_line mutant: exit 2 after 6668 s: Verdict: INCONCLUSIVE (exit 2):
     budget-exhausted the search for a relation used up its share at 6667 s;
     no-proof no relation between the registers was found
   diagnosis: no trace: no run was found that reaches a case in which the designs part

A proof under the clock ratio would need a two-clock model with the
ratio stated, which neither the equivalence checker's job (its job keys,
as its help lists them, name clocks, clock groups and settle rules, but no
ratio of two clocks) nor the miter flow of section 4 holds; the miter of the whole pixel domain with both
clocks was not attempted. make mutant-proofs-open runs the checker's proof
of mutant 7 and fails while it is not proved. The margin of the full draw
is unchanged at zero: one more survivor in a new draw takes it below 26.
