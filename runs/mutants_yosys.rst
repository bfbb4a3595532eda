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
