r28: recorded whole sign-off from a clean checkout of commit 7bf1ea5
=====================================================================

r28 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
7bf1ea5 (``build/`` empty), which stood beside the locked limits, so sign-off's
lock check compared them (2 of 2 passed). It took 94 minutes (5,626 s); r26
took 156 minutes, most of the difference in the drc check (4,845 s there,
2,613 s here).

What changed since r26
----------------------

Only the benches: commit 7bf1ea5 adds the bench run ``close_window`` and the
inside bench in ``tests/assertions``, which the sign-off configuration names as
an extra bench (``runs/r27-close-window.rst``). Nothing that the flow reads
changed, and the run rebuilt the layout of r24 to r26 byte for byte:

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
that it wrote is byte for byte the committed one. Out of a release, sign-off
plants 2 of its 11 faults, and both were caught. The mutant check caught 29 of
30 over all modules and 18 of 20 in control logic (28 of 30 and 18 of 20 by the
design's own bench alone), with mutant 19 caught by the inside bench; the
survivors 29, 97 and 109 are the three that ``make proofs`` proves equal to the
RTL at the interface. Coverage is 99.4% of lines and 98.9% of branches. The
excerpt is ``runs/excerpts/signoff-r28.txt``.

Every figure equals that of r26. Sign-off's figures, setup / hold WNS in ns
(TNS 0 everywhere):

==========  ===============  ===============  ===============
Mode        slow             typical          fast
==========  ===============  ===============  ===============
func_a      +0.554 / +0.284  +2.286 / +0.181  +2.951 / +0.101
func_b      +1.110 / +0.284  +2.246 / +0.181  +2.911 / +0.101
scan_shift  +5.268 / +0.284  +6.699 / +0.181  +7.481 / +0.101
==========  ===============  ===============  ===============

Static IR drop VDD 0.152% (1.82 mV), VSS 0.098% (1.18 mV); DRC 0 and router violations 0, LVS pass;
clock skew 0.504 ns, port skew 0.296 ns, clock slew 68 ps at typical;
utilization 64.14% at the end; die 3010.56 x 2007.18 um (6.043 mm2); power
106.6 mW on the workload; wire 5.295 m.

The project's own checks on the same layout:

==============================  =====================================================  ======
Check                           Figures                                                Result
==============================  =====================================================  ======
Floorplan, grid                 every rail with a stack at least every 75.6 um         PASS
Route                           0 global-route edges over, 0 router markers            PASS
Clocks, slow corner             insertion max 2.853 / 2.882 ns (func_a / func_b),      PASS
                                SRAMs 2.789 / 2.818 ns, skew 0.504 ns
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
r24 to r26, and stays in ``signoff/pending``: the high phase is 4.6059 ns
(slow) and 4.5460 ns (fast), no ring write is lost, the read-back finds none of
100 registers wrong and the three codewords decode with no mismatch. So
``make signoff`` exits non-zero (make's status 2), and the design is not signed
off as a whole.

A clean-clone CI run (``bash .ci/run`` with an empty HOME) of commit 7bf1ea5
passed 15 of 15 steps in 28 minutes (1,696 s) and built the same DEF and
netlist (the SHA-256 sums above).
