r19: release run of commit a2fc45f (release 1.2)
================================================

r19 is ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit
a2fc45f (``build/`` empty). It took 73 minutes. It rebuilt every result from
the RTL, ran the project's own checks and ``signoff run --release``. The
layout it built is that of r18 bit for bit: the final DEF, the routed netlist,
the final timing summary and every committed view are identical to those of
the recorded run.

The sign-off command ended **SIGNOFF PASS**: 31 checks passed, and lock,
frozen and levels did not apply (no locked limits stand beside
the clean checkout). All 11 faults of the project's own checks were caught, and the record
check found all 22 figures within their bounds of ``runs/signoff.csv``
(written by r18). The excerpt is ``runs/excerpts/signoff-r19.txt``.

The project's own checks gave the results of r18. Floorplan, grid, route
(overflow pending, 1 edge), clocks (insertion 2.975 ns at most, skew
0.543 ns, A/B 0.021 ns), capture, scan shift, four states, equivalence, bench
in the simulator, mutant proofs, switch-over on the RTL and power sources
passed. Two failed, both open items of ``signoff/pending``: the switch-over
run on the routed netlist on its low phase alone (4.4035 ns slow, 4.4630 ns
fast, against 4.5045 ns), and the view check on the hold figure of
``ring_in_start`` (up to 22.2 ps above flat timing at the slow corner). So
``make signoff`` exits non-zero and the design is not signed off as a whole.

A clean-clone CI run (``bash .ci/run`` with an empty HOME) of the same commit
passed 15 of 15 steps in 21 minutes.
