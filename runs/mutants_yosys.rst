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
tests/mutants/, and the equivalence checker proves the patched RTL against
the frozen RTL from reset, with registers free and scan_en held at 0
(tools/README.rst gives the job). The results are listed below.

===  ================================  ==============================  ========================================
No.  Place                             Change                          Result
===  ================================  ==============================  ========================================
3    rpu_line_setup.sv:208             step[3] stuck at 0 in the       equivalent at the ports of
                                       STEP_PITCH compare of the sum   rpu_line_setup, proved in 2 s
7    rpu_video_timing.sv:62            v_active - 12'd1 becomes        not proved: the top-level proof was
                                       v_active - 12'd0                inconclusive after 2011 s
21   rpu_mesh.sv:334                   frac_x[0] stuck at 1            differs at the ports of rpu_mesh; with
                                                                       mesh_start paced, inconclusive
28   rpu_pose_fusion.sv:645            work_span[17] stuck at 0        not reached: needs 2^27 cycles
===  ================================  ==============================  ========================================

Mutant 3 is proved at the ports of rpu_line_setup, for every sequence on
its inputs, so it holds at the block's ports too. The proof assumes
scan_en at 0 and a start from rst_n, and lets the one unknown constant
that the reference of the frozen RTL holds take any value. Without help the checker found no
relation between the registers and stopped after 969 s. Its hints state
that the step code never exceeds STEP_SINE_WIDTH (8) and that two pairs of
multiplier sign bits are equal, and the checker proves these with the rest.
make mutant-proofs then ends as below.

.. code-block:: text

   line_setup_pitch_step synthesis: exit 0 after 1 s: Verdict: EQUIVALENT (exit 0)
   line_setup_pitch_step mutant: exit 0 after 2 s: Verdict: EQUIVALENT (exit 0): ...
     mode reset, with registers free (not paired one to one), assuming inputs held
     at constants: scan_en=0; the run starts from a reset, 4 ticks of clk: rst_n=0

The check was seen to fail on a planted mutant that sets bit 0 of
CENTRE_V (make mutant-proofs-fault), which must end with a difference.

.. code-block:: text

   line_setup_centre_fault mutant: exit 1 after 5 s: Verdict: NOT-EQUIVALENT (exit 1)
     Found difference for PO: ls_v0[0] (index 0)
   mutant-proofs-fault: the proof found the planted difference, as it must

Mutant 21 is not equivalent at the ports of rpu_mesh. The checker found a
difference at offset_x[10] in frame 1764 of a trace whose mesh_start
pulses come a few tens of cycles apart, so that the sequencer restarts
while an offset run goes on. The video timing raises mesh_start once a
line, at least 1520 cycles apart, and the run ends 1348 cycles after its
start, so the block never gives that sequence. In the block the mutant
reloads offset_step at fractions 19 and 39 of each 40-pixel segment, and
the step registers change only at fractions 23 and 32, so the extra reload
takes the value already held. A wrapper (tests/mutants/rpu_mesh_paced.sv)
drops any mesh_start within 1400 cycles of the last. With it, and with
hints for the counters, the step registers and the mutant's fraction, the
proof was inconclusive after 821 s of a 1200 s budget, with clock gates
read as enables, and the same job with a 2400 s budget stopped at 1686 s. In a hand run of the checker's report of open goals,
against an unchanged copy of the wrapper, the counter invariants were
shown inductive, but not those on the step registers, which stand behind
clock gates.

Mutant 7 adds a line pass after the last active line: pose take, mesh
pass and sampler run for setup_y = V_ACTIVE. The line setup results are
replaced at the next take, and frame_render stays as it is because
setup_y is not 0. The mesh restarts its row count at line 0. The sampler
output of that line is forced to 0 with px_de low. The mesh reads hold
mesh_wr_ready low for one cycle in 40, which delays a mesh write by one
cycle, and words arrive from the sensor FIFO at most one in two cycles,
so the next beat is not delayed. The proof at the ports of kasane_rpu (two
clocks, both resets, 4 threads) found no relation between the registers
and was inconclusive after 2011 s of a 2400 s budget, and after 848 s of
1200 s in make mutant-proofs-open. No port differs by this argument, so
no bench run can catch it.

Mutant 28 needs a span of at least 2^17 ticks between two adjacent points,
that is, no IMU packet for 2^17 ticks after a history push. A tick is 1024
pix_clk cycles of the fixed prescaler, which only pix_rst_n clears along
with the history, so 134,217,728 cycles (1.155 s of device time) must be
simulated. The bench runs at 0.58 to 1.18 ms of simulated time per second
in the mutation check, so one such run takes 16 to 33 minutes, against
the 40 s allowed for all runs together. The mutant stays a weakness of the
bench.

make mutant-proofs-open runs the proofs of mutants 21 and 7 and fails
while either is not equivalent. Its run at 4 threads ended as below.

.. code-block:: text

   mesh_frac_x mutant: exit 2 after 821 s: Verdict: INCONCLUSIVE (exit 2): budget-exhausted
     the search for a relation used up its share at 821 s
   video_timing_next_line mutant: exit 2 after 848 s: Verdict: INCONCLUSIVE (exit 2):
     budget-exhausted the search for a relation used up its share at 846 s
   mutant-proofs-open: a mutant was not proved equivalent

The margin of the full draw is unchanged at zero: one more survivor in a
new draw takes it below 26.
