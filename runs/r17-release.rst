r17: release run of commit 111506f (release 1.1)
================================================

r17 is ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit
111506f (``build/`` empty). It took 76 minutes. It rebuilt every result from
the RTL, ran the project's own checks and ``signoff run --release``. The layout
it built is that of r16 bit for bit: the final DEF, the final timing summary
and every committed view are identical to those of the recorded run.

The sign-off command ended **SIGNOFF PASS**: 31 checks passed, and lock,
frozen and levels did not apply (no locked limits stand beside
the clean checkout). All 11 faults of the project's own checks were caught, the insertion
report's among them, and the record check found all 22 figures within their
bounds of ``runs/signoff.csv`` (written by r16). The excerpt is
``runs/excerpts/signoff-r17.txt``.

The project's own checks gave the results of r16. Floorplan, grid, route
(overflow pending), clocks (insertion 2.878 ns at most, skew 0.563 ns, A/B
0.010 ns), capture, scan shift, four states, equivalence, bench in the
simulator, mutant proofs, switch-over on the RTL, views and power sources
passed. The switch-over run on the routed netlist failed on its low phase
alone (4.4040 ns slow, 4.4632 ns fast, against 4.5045 ns), which is the open
item of ``signoff/pending``, so ``make signoff`` exits non-zero and the design
is not signed off as a whole.

A clean-clone CI run (``bash .ci/run`` with an empty HOME) of the same commit
passed 15 of 15 steps in 22.5 minutes.
