r33: release run of commit f61abe5 (release 1.6)
================================================

r33 is ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit
f61abe5 (``build/`` empty), beside the locked limits. It took 75 minutes
(4,515 s); the sign-off command's own run took about 31 minutes of it, with
its drc check ending at 885 s and its faults check taking 959 s.

What changed since release 1.5
------------------------------

* Each end of the ring handshakes takes the other side's reset through a
  two-stage synchronizer in its own clock and is cleared by it on clock edges
  only (commit 2affb9f), with the reset-domain crossing bench ``make rdc``.
* The SDC views are standalone, and the view check reads them in a plain
  timer (commit a80cb7a).
* The scan stitcher keeps the stages of the new synchronizers in order
  (commit e8c9794).
* The interface specification closes the controller procedure after COMMIT
  and a MODE write, and ten open behaviours (commit f75a25e).

``runs/r29-reset-crossings.rst`` gives the cause, the fix and the runs r29 to
r32. This run rebuilt the layout of r31 and r32 byte for byte:

=========================  ================================================================
File in build/flow         SHA-256
=========================  ================================================================
cuprite_siso.def           31a961de03084af1ba07c9cbc3d9b592f27bc278888bb6dbe0b9bbc8b64873c0
cuprite_siso.v             41d7b52398494e374743c7d13505cba2409137748f1462fdb3959f75c526a701
=========================  ================================================================

Results
-------

The sign-off command ended **SIGNOFF PASS**: 32 checks passed, and frozen and
levels did not apply. The lock check compared the locked limits (2 of 2). All
11 faults of the project's own checks were caught, the rebuilt check found
every committed view equal to the one that this run built, and the record
check found all 22 figures within their bounds of ``runs/signoff.csv``, which
r32 wrote. At a release only the design's own bench counts: the mutant check
caught 29 of 30 over all modules (survivor 20, which the inside bench catches
out of a release) and 18 of 20 in control logic (survivors 97 and 109, which
``make proofs`` proves), and coverage is 99.4% of lines and 98.9% of
branches. Every figure equals that of r32. The excerpt is
``runs/excerpts/signoff-r33.txt``.

The project's own checks gave the figures of r31 and r32 and all passed but
one, the switch-over run on the routed netlist (low phase 4.4026 ns slow,
4.4629 ns fast, against 4.5045 ns), which stays in ``signoff/pending``, so
make exits 2 and the design is not signed off as a whole.

Not checked
-----------

* At a release of over 10,000 cells the sign-off command leaves out the kit's
  extra DRC rules ("the kit's extra rules were not run"), and density is not
  checked in either kind of run. The whole run r32, whose drc check has no
  such note and took 2,000 s, found no violation in the same GDS.
* Clean-clone CI passed 16 of 16 steps on commit f61abe5 (run beside r33).
