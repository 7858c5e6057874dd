r36: release run of commit 19fb356 (release 1.7)
================================================

r36 is ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit
19fb356 (``build/`` empty), beside the locked limits. It took 77 minutes
(4,646 s); the sign-off command's faults check took 1,033 s of it and its drc
check 909 s.

What changed since release 1.6
------------------------------

* The core end's write acknowledge and status request take the core reset
  only as the ring node sees it, through a reset synchronizer in clk_core of
  the node's copy, so the node never acts on a toggle that a core reset moved
  before it has cleared its own end. A QUEUE read no longer reads 0x0001 on
  the third clk_ring edge of a core reset after an odd number of writes
  (commit 65441b7), and the ring unit bench and the reset-domain crossing
  bench test it, the latter with the synchronizers resolving in either order.
* The OR of the glitch-free mux is an or2_1, which raises the gate-level low
  phase of clk_a at the mux output to 4.4286 ns (slow) and 4.4750 ns (fast)
  (commit 837fd9e).
* The integration notes' Resets paragraph says that the other end of the ring
  handshakes sees each reset later, on its own clock edges (commit 5b285cb).

``runs/r34-queue-reset.rst`` gives the cause, the fix and the runs r34 and
r35. This run rebuilt the layout of r34 and r35 byte for byte:

=========================  ================================================================
File in build/flow         SHA-256
=========================  ================================================================
cuprite_siso.def           9b23c5aa778092ae96da7845756cc3b16d67116ac1f55d56ea87d9d3dcdb7017
cuprite_siso.v             a30f0ac0ff55b1ab160efc5341c0e051b93f2fdc73b23eb25725152d2da11915
=========================  ================================================================

Results
-------

The sign-off command ended **SIGNOFF PASS**: 32 checks passed, and frozen and
levels did not apply. The lock check compared the locked limits (2 of 2). All
11 faults of the project's own checks were caught, the rebuilt check found
every committed view equal to the one that this run built, and the record
check found all 22 figures within their bounds of ``runs/signoff.csv``, which
r35 wrote. At a release only the design's own bench counts: the mutant check
caught 29 of 30 over all modules (survivor 20, which the inside bench catches
out of a release) and 18 of 20 in control logic (survivors 97 and 109, which
``make proofs`` proves), and coverage is 99.4% of lines and 98.9% of
branches. Every figure equals that of r35. The excerpt is
``runs/excerpts/signoff-r36.txt``.

The project's own checks gave the figures of r34 and r35 and all passed but
one, the switch-over run on the routed netlist (low phase 4.4286 ns slow,
4.4750 ns fast, against 4.5045 ns), which stays in ``signoff/pending``, so
make exits 2 and the design is not signed off as a whole.

Not checked
-----------

* At a release of over 10,000 cells the sign-off command leaves out the kit's
  extra DRC rules ("the kit's extra rules were not run"), and density is not
  checked in either kind of run. The whole run r35, whose drc check has no
  such note and took 2,147 s, found no violation in the same GDS.
* Clean-clone CI passed 16 of 16 steps on commit 19fb356 (run beside r36, in
  1,154 s).
