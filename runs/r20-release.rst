r20: release run of commit 021b8fe (release 1.3)
================================================

r20 is ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit
021b8fe (``build/`` empty). It took 80 minutes (4,814 s). It rebuilt every
result from the RTL, ran the project's own checks and ``signoff run
--release``.

What changed since r19
----------------------

Only the timing models. They are now written with each input of a gate timed
alone, as sign-off's timer takes them (``flow/views.tcl``; the integration
notes, Checks of the views, give the cause). The layout is that of r18 and
r19: the final DEF and the routed netlist are identical to those of r18 byte
for byte, and the SPEF and GDS differ only in their date stamps. Every
committed view equals the one that this run built.

Results
-------

The sign-off command ended **SIGNOFF PASS**: 31 checks passed, and lock,
frozen and levels did not apply (no locked limits stand beside
the clean checkout). All 11 faults of the project's own checks were caught, and the record
check found all 22 figures within their bounds of ``runs/signoff.csv``
(written by r18). The excerpt is ``runs/excerpts/signoff-r20.txt``.

The project's own checks on the same layout:

==============================  =====================================================  ======
Check                           Figures                                                Result
==============================  =====================================================  ======
Floorplan, grid                 every rail with a stack at least every 75.6 um         PASS
Route                           1 global-route edge over (pending), 0 router markers   PASS
Clocks, slow corner             insertion max 2.954 / 2.975 ns (func_a / func_b),      PASS
                                SRAMs 2.930 / 2.951 ns, skew 0.543 ns, B-A 0.021 ns
Capture, slow / typ / fast      hold +0.273 / +0.182 / +0.114 ns, reset release        PASS
                                +4.748 / +4.746 / +4.726 ns
Scan shift                      8 chains of 1,032 to 1,034 registers                   PASS
Four states, equivalence        RTL control outputs known; netlist equal to the RTL    PASS
Bench in the simulator          12 runs                                                PASS
Mutant proofs                   4 proofs, each control fails                           PASS
Switch-over, RTL                shortest phase 4.5045 ns, 35 of 35 writes, 0 errors    PASS
Switch-over, netlist slow       low phase 4.4035 ns against 4.5045 ns (pending)        FAIL
Switch-over, netlist fast       low phase 4.4630 ns against 4.5045 ns (pending)        FAIL
Views                           LEF; six models within 6.8 ps of flat timing           PASS
Power sources                   780 VDD and 800 VSS points                             PASS
==============================  =====================================================  ======

The views check passes for the first time on this layout: the largest
differences are +6.8 ps (func_a slow), +3.4 ps (typ) and +2.1 ps (fast) for
func_a, and +6.3, +3.4 and +2.0 ps for func_b, against 1% or 10 ps. In r19
the hold requirement of ``ring_in_start`` had missed by up to 22.2 ps.

The switch-over run on the routed netlist fails on its low phase alone, as in
r18 and r19, and stays in ``signoff/pending``; no ring write is lost and the
three codewords decode with no mismatch. So ``make signoff`` exits non-zero
(make's status 2) and the design is not signed off as a whole.

A clean-clone CI run (``bash .ci/run`` with an empty HOME) of commit 658ec1f,
which adds only this record and the README's release text to 021b8fe, passed
15 of 15 steps in 24 minutes.
