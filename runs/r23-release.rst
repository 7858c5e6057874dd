r23: release run of commit c014f05 (release 1.4)
================================================

r23 is ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit
c014f05 (``build/`` empty), on a newly set up machine of the same kind. It took
125 minutes (7,475 s): the flow reached the routed DEF in 17 minutes and the
GDS and views in 22, the project's own checks ended after about an hour, and
sign-off took the last 65 minutes (its drc check ended at 1,906 s and its faults
check took 1,844 s; in r20 they took 1,052 s and 1,179 s).

What changed since r20
----------------------

* The antenna check of the GDS against a stricter copy of the kit's deck
  (``make check-antenna``, run r22) and the mux path what-if (``make
  mux-path-whatif``, run r21). Neither is part of ``make signoff``.
* One script reads the routed layout at a corner for the clock, capture,
  report, SDF and mux-path scripts (``scripts/read_corner.tcl``).
* The top-level and switch-over benches take their parameters, the block's
  ports and instance, and their random numbers and mismatch counting from three
  shared include files in ``tb/``; no check changed.

None of these touches the RTL, the constraints or the flow, and the layout is
that of r18. The run rebuilt it from the RTL: the flow's final timing
(``build/flow/reports/final.summary``), the clock, capture and view figures and
every figure of sign-off below equal those of r18 and r20, and sign-off's
rebuilt check found every committed view equal to the one that this run built.
So that a later run can be compared byte for byte, the SHA-256 sums of what
this run built are:

=========================  ================================================================
File in build/flow         SHA-256
=========================  ================================================================
cuprite_siso.def           0da32bdc7e67a6b6bd23d4c34705cf100f6f3782938d215a21743e8dfa4add92
cuprite_siso.v             1495e5436a7f6e7b8fbf3496d31cbcb8bfc667b4fb31f604e54f75711db563b1
=========================  ================================================================

Results
-------

The sign-off command ended **SIGNOFF PASS**: 31 checks passed, and lock,
frozen and levels did not apply (no locked limits stand beside
the clean checkout). All 11 faults of the project's own checks were caught, and the record
check found all 22 figures within their bounds of ``runs/signoff.csv``
(written by r18). The excerpt is ``runs/excerpts/signoff-r23.txt``.

Sign-off's figures: setup WNS at the slow corner +0.545 ns (func_a), +1.083 ns
(func_b) and +5.293 ns (scan_shift), hold WNS +0.273 / +0.182 / +0.114 ns at
the slow, typical and fast corners in every mode, TNS 0 everywhere; static IR
drop VDD 0.282% (3.39 mV), VSS 0.124% (1.49 mV); DRC 0, LVS pass; clock skew
0.543 ns, clock slew 75 ps; utilization 64.57% at the end; power 108.75 mW;
wire 5.408 m.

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

The switch-over run on the routed netlist fails on its low phase alone, as in
r18 to r20, and stays in ``signoff/pending``; no ring write is lost, the
read-back finds no register wrong and the three codewords decode with no
mismatch. So ``make signoff`` exits non-zero (make's status 2) and the design
is not signed off as a whole.

A clean-clone CI run (``bash .ci/run`` with an empty HOME) of commit 970246e,
which adds only this record and the README's release text to c014f05, passed
15 of 15 steps in 36 minutes (2,187 s).

After the release
-----------------

Two later commits change only test code: the formal harnesses of the metric
gates and the sequencer stream share the sequencer instance from one include
file, and the two benches also share their clock generators and the idle
state of the block's inputs (the top-level bench then sets ``hold_b`` as well,
since gate-level runs start its variables at random). Neither touches the RTL,
the constraints, the flow or a view, so the layout and every figure above
stand. On the layout that r23 built, with those commits, these checks were run
again one by one: sign-off's bench (18 of 18 items) and gatesim (24 of 24
items) checks, the twelve runs in the simulator, the two changed proofs (each
proved, each control failing), and the switch-over runs, which gave the
figures of the table above at RTL and at both gate-level corners. No release
run was made of those commits.

A clean-clone CI run of commit 3140aac, which holds those two commits and this
section, passed 15 of 15 steps in 34 minutes (2,064 s).
