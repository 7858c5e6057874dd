r26: recorded whole sign-off from a clean checkout of commit e5dc8b3
=====================================================================

r26 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
e5dc8b3 (``build/`` empty). It took 156 minutes (9,381 s). Unlike r24, which
recorded ``runs/signoff.csv`` in a working build, and r25, a release run, in
which the sign-off command compares figures with the record and does not
write it, this run both rebuilt every result from the committed files and
wrote the record. The checkout stood beside the locked limits, so sign-off's
lock check compared them this time (2 of 2 passed; r24 and r25 read it as not
applicable).

What changed since r25
----------------------

Nothing that the flow reads: commits 8676a2a, 9102803 and e5dc8b3 change run
records and the README only. The RTL (frozen at 34fd125), the constraints, the
layout scripts and the committed views are those of release 1.5 (commit
cf909c2). The run rebuilt the layout of r24 and r25 byte for byte:

=========================  ================================================================
File in build/flow         SHA-256
=========================  ================================================================
cuprite_siso.def           ee3708562f4286bd4e0762ed69aeecb5f4bf9d571976be7f1b6534b219fa0d1e
cuprite_siso.v             7cdb7533ee6908f53e6a3241262c37014eebad4b689f6ffb5f97dd7e498a0a56
=========================  ================================================================

Results
-------

The sign-off command ended **SIGNOFF PASS**: 31 checks passed, frozen and
levels did not apply (the configuration freezes nothing, and no macro is a
hardened block), and record wrote its 20 figures. The ``runs/signoff.csv``
that it wrote is byte for byte the committed one, which r24 wrote. Out of a
release, sign-off plants 2 of its 11 faults, and both were caught. Its drc
check took 4,845 s (2,309 s in r25). The excerpt is
``runs/excerpts/signoff-r26.txt``.

Sign-off's figures, setup / hold WNS in ns (TNS 0 everywhere):

==========  ===============  ===============  ===============
Mode        slow             typical          fast
==========  ===============  ===============  ===============
func_a      +0.554 / +0.284  +2.286 / +0.181  +2.951 / +0.101
func_b      +1.110 / +0.284  +2.246 / +0.181  +2.911 / +0.101
scan_shift  +5.268 / +0.284  +6.699 / +0.181  +7.481 / +0.101
==========  ===============  ===============  ===============

The flow's final timing of the same layout reads the same setup and hold
figures, and recovery WNS +2.814 / +3.429 / +3.713 ns (func_a) and +2.774 /
+3.389 / +3.673 ns (func_b) at the slow, typical and fast corners, removal
+0.765 / +0.446 / +0.274 ns, TNS 0. Static IR drop VDD 0.152% (1.82 mV), VSS
0.098% (1.18 mV); DRC 0 and router violations 0, LVS pass; clock skew
0.504 ns, port skew 0.296 ns, clock slew 68 ps at typical; utilization 64.14%
at the end; die 3010.56 x 2007.18 um (6.043 mm2); power 106.6 mW on the
workload; wire 5.295 m. Every figure equals that of r24 and r25.

The project's own checks on the same layout:

==============================  =====================================================  ======
Check                           Figures                                                Result
==============================  =====================================================  ======
Floorplan, grid                 63.13% at placement; every rail with a stack at least  PASS
                                every 75.6 um
Route                           0 global-route edges over, 0 router markers            PASS
Clocks, slow corner             insertion max 2.853 / 2.882 ns (func_a / func_b),      PASS
                                SRAMs 2.789 / 2.818 ns, skew 0.504 ns, B-A 0.029 ns
Capture, slow / typ / fast      hold +0.284 / +0.181 / +0.101 ns, reset release        PASS
                                +4.738 / +4.739 / +4.723 ns
Scan shift                      8 chains of 1,032 to 1,034 registers                   PASS
Four states, equivalence        RTL control outputs known; netlist equal to the RTL    PASS
Bench in the simulator          12 runs                                                PASS
Mutant proofs                   4 proofs, each control fails                           PASS
Switch-over, RTL                shortest phase 4.5045 ns, 35 of 35 writes, 0 errors    PASS
Switch-over, netlist slow       low phase 4.4031 ns against 4.5045 ns (pending)        FAIL
Switch-over, netlist fast       low phase 4.4630 ns against 4.5045 ns (pending)        FAIL
Views                           LEF; six models within 7.2 ps of flat timing           PASS
Power sources                   780 VDD and 800 VSS points                             PASS
==============================  =====================================================  ======

The switch-over run on the routed netlist fails on its low phase alone, as in
r24 and r25, and stays in ``signoff/pending``: the high phase is 4.6059 ns
(slow) and 4.5460 ns (fast), no ring write is lost, the read-back finds none
of 100 registers wrong and the three codewords decode with no mismatch. So
``make signoff`` exits non-zero (make's status 2), and the design is not
signed off as a whole.

A clean-clone CI run (``bash .ci/run`` with an empty HOME) of commit 9c1d05f,
which adds only this record and the references to it to e5dc8b3, passed 15 of
15 steps in 37 minutes (2,222 s) and built the same DEF and netlist (the
SHA-256 sums above).
