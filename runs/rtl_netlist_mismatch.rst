Mutant check: netlist of the RTL failed the workload
====================================================

The first ``signoff run signoff/cdec.toml --only coverage,mutants`` (out folder
``build/signoff_cov``, commit 082a32a) passed coverage and stopped the mutant
check before any mutant was drawn::

   ERROR mutants      0 of 1 items passed, 124 s
           error run: with no mutant on, run test=workload of cdec_tb does not
           pass on the RTL as Yosys reads it: BENCH FAIL (3076 errors), after:
           ERROR at 1288.125 ns: case workload: coefficient beat 0 (block 0,
           beat 0) is 000000000000000000fffffe, expected 000000000003000007fffffe

Diagnosis
---------

The RTL was read by Yosys with the tool's own script, keeping the hierarchy,
and one module at a time was swapped into the Verilator build. Only
``cdec_base_range`` broke the bench, and it did so with ``--x-initial 0`` as
well, so reset and X handling were not the cause. The level-map merge wrote
one byte lane with a variable part-select on the left-hand side::

   lm_merged[8*cur_pos[2:0] +: 8] = {4'd0, level_new};

Yosys writes this as a select with a negative offset, ``x[$signed(-8 * pos)
+: 64]``, which is correct. Verilator 5.046 ignores the negative offset when
it simulates that netlist, so only lane 0 merged and level-map words lost
lanes 1 to 7. Icarus evaluates the same netlist correctly, and the netlist
mapped to gates has no such select, so the synthesized design was never
wrong; the mutant and gate checks, which simulate netlists in Verilator, were.

Fix
---

Commit fc3fc8b writes the lane under a compare per lane, which both tools
read the same way. No other RTL file has a variable-base part-select on the
left-hand side.

=================================== ============== ==============
Figure                              Before         After
=================================== ============== ==============
workload on the Yosys netlist       3,076 errors   BENCH PASS
mutants, all draw (bar 26 of 30)    not drawn      23 of 30
mutants, control draw (bar 14)      not drawn      19 of 20
workload cycles                     51,770         51,770
=================================== ============== ==============

The seven survivors of the first draw are answered by better tests, recorded
with the mutant runs that follow.
