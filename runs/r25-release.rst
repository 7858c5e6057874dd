r25: release run of commit cf909c2 (release 1.5)
================================================

r25 is ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit
cf909c2 (``build/`` empty). It took 157 minutes (9,395 s): the flow reached the
routed DEF in 19 minutes and the GDS in 25, the project's own checks ended
after 83 minutes, and sign-off took the last 73 (its drc check ended at
2,309 s and its faults check took 2,079 s; in r24, run beside other work, drc
took 5,619 s).

What changed since r23
----------------------

* The clock-tree stage places the buffers above the leaves whose loads all lie
  in one engine region at the middle of those loads, inside the region
  (commit 3e3b1a2, run r24). Every stage from the tree on changed, and the
  committed views were refreshed from that layout (commit e0572a7).
* The rest are records and documents of r24.

The RTL (frozen at 34fd125), the constraints, the floorplan, the grid and the
placement are those of r23. The run rebuilt the layout of r24 from the RTL,
and the flow's final DEF and netlist are byte for byte those of r24 and of the
two clean-clone CI runs recorded in ``runs/r24-tree-regions.rst``:

=========================  ================================================================
File in build/flow         SHA-256
=========================  ================================================================
cuprite_siso.def           ee3708562f4286bd4e0762ed69aeecb5f4bf9d571976be7f1b6534b219fa0d1e
cuprite_siso.v             7cdb7533ee6908f53e6a3241262c37014eebad4b689f6ffb5f97dd7e498a0a56
=========================  ================================================================

Results
-------

The sign-off command ended **SIGNOFF PASS**: 31 checks passed, and lock,
frozen and levels did not apply (no locked limits stand beside the clean
checkout). All 11 faults of the project's own checks were caught, sign-off's
rebuilt check found every committed view equal to the one that this run
built, and the record check found all 22 figures within their bounds of
``runs/signoff.csv``. That file was written by r24 on the same layout: the
sign-off command refuses ``--record`` in a release run, which compares with
the record instead. Every figure of this run equals that of r24. The excerpt
is ``runs/excerpts/signoff-r25.txt``.

Sign-off's figures, setup / hold WNS in ns (TNS 0 everywhere):

==========  ===============  ===============  ===============
Mode        slow             typical          fast
==========  ===============  ===============  ===============
func_a      +0.554 / +0.284  +2.286 / +0.181  +2.951 / +0.101
func_b      +1.110 / +0.284  +2.246 / +0.181  +2.911 / +0.101
scan_shift  +5.268 / +0.284  +6.699 / +0.181  +7.481 / +0.101
==========  ===============  ===============  ===============

Recovery WNS +2.814 / +3.429 / +3.713 ns (func_a) and +2.774 / +3.389 /
+3.673 ns (func_b) at the slow, typical and fast corners, removal +0.765 /
+0.446 / +0.274 ns. Static IR drop VDD 0.152% (1.82 mV), VSS 0.098% (1.18 mV);
DRC 0 and router violations 0, LVS pass (231,297 instances, 72,511 nets, 307
ports); clock skew 0.504 ns, port skew 0.296 ns, clock slew 68 ps at typical;
utilization 64.14% at the end; die 3010.56 x 2007.18 um (6.043 mm2); power
106.6 mW on the workload; wire 5.295 m.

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
r24, and stays in ``signoff/pending``: the high phase is 4.6059 ns (slow) and
4.5460 ns (fast), no ring write is lost, the read-back finds none of 100
registers wrong and the three codewords decode with no mismatch. So ``make
signoff`` exits non-zero (make's status 2), and the design is not signed off
as a whole.

A clean-clone CI run (``bash .ci/run`` with an empty HOME) of commit 9102803,
which adds only this record and the README's release text to cf909c2, passed
15 of 15 steps in 41 minutes (2,467 s) and built the same DEF and netlist
(the SHA-256 sums above).
