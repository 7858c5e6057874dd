r34 to r36: QUEUE across a core reset, or2_1 at the mux, new layout
=====================================================================

* r34 is the flow and the project's own checks on the working tree that
  commits 65441b7 and 837fd9e hold, with a partial sign-off run on it.
* r35 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
  commit e5202f6 (the views of r34 committed), which rebuilt the r34 layout
  byte for byte.
* r36 is the release run, ``runs/r36-release.rst``.

Cause
-----

After an odd number of core writes since the last reset, the write request of
the ring node and the acknowledge of the core end were both 1. A core reset
cleared the acknowledge at once. The node's two-stage acknowledge
synchronizer (``u_ring.u_ack_sync``) carried the fall to the same clk_ring
edge at which its two-stage copy of ``rst_core_n``
(``u_clocks.u_rst_core_ring``) asserted, and that copy cleared the request
only at the next edge. For that cycle ``busy = write_request ^ ack_seen`` was
1 with nothing in the crossing, and a QUEUE read whose byte 1 passed on the
third clk_ring edge after the fall read 0x0001. If the synchronizers resolved
in the other order, ``busy`` was wrong for one cycle while the copy was still
low, and there it also fed ``full`` and ``load``. The status handshake had the
same race on ``u_ring.u_status_sync``, hidden by the copy's priority in the
read data and the mirror. After an even number of writes both toggles were 0
and a reset moved nothing.

The core end does not have this fault for a ring reset, because its request
and acknowledge synchronizers are two stages longer than its copy of the ring
reset. The node's cannot be made longer: two more clk_ring stages on the
status path would take the snapshot's age past the 10 clk_ring cycles that
the interface specification gives.

Fix
---

Commit 65441b7 resets the core end's write acknowledge and status request
with the core reset only as the node sees it: a reset synchronizer in clk_core
(``u_clocks.u_rst_core_echo``) of the node's clk_ring copy, with the
``rst_core_n`` port in scan_mode. The copy asserts at least 40 ns after
``rst_core_n`` falls, when clk_core has stopped, so the two toggles move just
after the clk_ring edge at which the node's copy asserts. The node clears its
queue, its end of both handshakes and their synchronizers at its next edge,
before any stage can take the move, whichever order the synchronizers resolve
in. The rest of the core end is reset at once, as before. The toggles are
released on clk_core edges after the node's copy releases, at least one
clk_core cycle before the node can send its first request. The write path
and the snapshot stream keep their timing, and the register count grows by
the two stages of the new synchronizer (8,266). The plan's Resets section
says what keeps the node's end in order.

Tests
-----

Both benches were run on the RTL of release 1.6 with the new ports added as
dummies, and on the RTL of commit 65441b7:

===============================  ==============================================  ==============================================
Bench                            Release 1.6                                     Commit 65441b7 (r34)
===============================  ==============================================  ==============================================
``make unit-ring``, QUEUE reads  FAIL, 11 errors: 0x0001 on the third edge       PASS, 1,536 reads, byte 1 on edges 1 to 5
across a core reset (48          after an odd write count (5 after one write,
offsets, odd and even counts)    6 after three)
``make rdc`` (8 seeds)           ``RDC FAIL: 8 of 8 seeds, 363 errors; 36 of     ``RDC PASS``: 3,584 QUEUE reads all 0, 2,284
                                 3584 QUEUE reads across a core reset not 0;     toggles moved by a reset, none taken early,
                                 327 of 2288 toggles moved by a reset taken      22,633 first-stage loads held one edge
                                 early``
===============================  ==============================================  ==============================================

The reset-domain bench now lets every first stage of the handshakes and of
the reset copies keep its old value for one edge at random, and fails when an
end takes a toggle that the other side's reset moved before its own copy of
that reset has cleared it (``tb/README.rst``, Reset-domain crossings). With
the draws switched off the release 1.6 RTL still failed, on 32 reads, all on
the third edge. A copy of the RTL with the core end's synchronizers three
stages long passed with no draws and failed with them (393 early takes into
the core end), so the draws are what show a margin of one stage. The
top-level bench (12 runs), the clock unit bench, the four-state bench and the
switch-over run on the RTL pass unchanged.

Low phase at the mux
--------------------

On the layout of commit e8c9794 the low phase of clk_a at the mux output had
fallen to 4.4026 ns (slow) and 4.4629 ns (fast), below the 4.4031 ns and
4.4630 ns of the layout before. ``make mux-path-whatif`` on that layout put
most of the difference between the edges in the or2_2 of the mux, and the
or2_1 in its place 0.03 ns nearer, at 0.03 ns more at the root. Commit 837fd9e
takes the or2_1, which keeps the mux's structure and every pin that the
constraints, the flow, the benches and the faults name.

=========================================  ===================  ===================
Figure                                     r34 (837fd9e)        r31 (e8c9794)
=========================================  ===================  ===================
Switch-over low / high phase, slow         4.4286 / 4.5804 ns   4.4026 / 4.6064 ns
Switch-over low / high phase, fast         4.4750 / 4.5340 ns   4.4629 / 4.5461 ns
Distortion by mux-path-whatif, slow/fast   +0.0755 / +0.0294    +0.1017 / +0.0414
=========================================  ===================  ===================

The 4.5045 ns of the requirement stays missed, as ``signoff/pending`` lists,
because the high and low phases add up to the period. On the layout of r34
the choices that bring the difference to zero change the OR into a NAND of
inverted gated clocks and overshoot, leaving the high phase 4.5 to 6.6 ps
short (``doc/switchover.rst``).

Layout (r34)
------------

The flow ran from synthesis to the final timing in 7.8 minutes on the working
tree, with no global-route edge over capacity and no router marker. The ECO
stage found its objects by query as before: a reset tree of 182 buffers in
three levels and one beside the scan bypass mux, the buf_16 at clk_a and
clk_b taken out, three clock buffers sized up. No ECO script or metal patch
had to be set aside.

=========================================  ===================  ===================
Figure                                     r34 (837fd9e)        r31 (e8c9794)
=========================================  ===================  ===================
Setup WNS, func_a slow (flow)              +0.509 ns            +0.574 ns
Setup WNS, func_b slow (flow)              +1.312 ns            +1.238 ns
Setup WNS, scan_shift slow (flow)          +5.755 ns            +5.618 ns
Hold WNS, worst (fast, flow)               +0.139 ns            +0.105 ns
Insertion, largest (slow)                  2.758 ns (func_a)    2.659 ns (func_a)
func_b - func_a                            -0.006 ns            0.035 ns
Skew (check-clocks)                        0.496 ns             0.385 ns
Capture hold (fast) / reset release        +0.139 / +4.778 ns   +0.105 / +3.460 ns
Utilization at placement                   63.14%               63.15%
=========================================  ===================  ===================

Every own check run on r34 passed but the gate-level switch-over: floorplan
(8 scan chains of 1,033 to 1,034), grid, route, clocks, capture, scan shift,
four states, reset-domain crossings, equivalence, the bench (12 runs), the
four proofs, the switch-over on the RTL, the views (LEF, six models within
5.3 ps, nine SDC views within 2.0 ps) and the power sources (780 VDD and
800 VSS points). The sign-off command's crossing check alone
(``--only crossings``) passed with the new reset synchronizer listed.

Sign-off (r35)
--------------

r35 took 79 minutes from an empty ``build/``. Its checkout did not stand
beside the locked limits, so its lock check did not apply and compared
nothing (its line is left out of the excerpt); the release run r36 compares
them.
The flow rebuilt the layout of r34 byte for byte:

=========================  ================================================================
File in build/flow         SHA-256
=========================  ================================================================
cuprite_siso.def           9b23c5aa778092ae96da7845756cc3b16d67116ac1f55d56ea87d9d3dcdb7017
cuprite_siso.v             a30f0ac0ff55b1ab160efc5341c0e051b93f2fdc73b23eb25725152d2da11915
=========================  ================================================================

The sign-off command ended **SIGNOFF PASS**: 30 checks passed, lock, frozen and
levels did not apply, and record wrote its 20 figures to ``runs/signoff.csv``.
Out of a release it planted 2 of its 11 faults, and both were caught. The
crossing check passed 13 of 13 items with the new reset synchronizer listed.
The mutant check caught 30 of 30 over all modules and 18 of 20 in control
logic (29 of 30 and 18 of 20 by the design's own bench alone, as in r32), with
the survivors 97 and 109 that ``make proofs`` proves and mutant 20, which only
the inside bench catches. Coverage is 99.4% of lines and 98.9% of branches.
The excerpt is ``runs/excerpts/signoff-r35.txt``.

Setup / hold WNS in ns, TNS 0 everywhere:

==========  ===============  ===============  ===============
Mode        slow             typical          fast
==========  ===============  ===============  ===============
func_a      +0.509 / +0.290  +2.172 / +0.206  +2.887 / +0.139
func_b      +1.312 / +0.290  +2.371 / +0.206  +2.992 / +0.139
scan_shift  +5.755 / +0.290  +6.999 / +0.206  +7.685 / +0.139
==========  ===============  ===============  ===============

Static IR drop VDD 0.093% (1.12 mV), VSS 0.087% (1.04 mV); DRC 0, router
violations 0, LVS pass; clock skew 0.496 ns, port skew 0.308 ns, clock slew
75 ps at typical; utilization 64.36% at the end; 58,609 cells synthesized by
the sign-off command's count; power 106.1 mW on the workload; wire 5.257 m.
Against r32 the clock skew grew from 0.385 ns and the port skew from
0.189 ns. The latest core sinks arrive about 0.1 ns later than on the layout
of r31 while the earliest stay where they were.

The project's own checks, all run by ``make signoff`` on the same layout,
gave the figures of r34 and passed but one, the switch-over run on the routed
netlist (low phase 4.4286 ns slow, 4.4750 ns fast), as ``signoff/pending``
lists, so make exits 2. ``make check-antenna`` (not part of ``make signoff``)
passed on the GDS of r34 with 0 markers over 31 rules.

Not checked
-----------

* The bench's four-state model of a crossing covers the signals it watches.
  A register that takes a watched signal through logic that the model does
  not list would go unjudged.
* The release of the new reset synchronizer is not drawn in the reset-domain
  bench, which also runs on RTL without it. A late release holds both toggles
  at 0 for one more clk_core cycle, after the node has left its clear.
* The ring unit bench reads no seed, so its three runs repeat one simulation.
* A snapshot that the core end takes at the clk_core edge at which a core
  reset asserts can mix old and reset values, since the status sources are
  cleared and the snapshot register is not. The node no longer sees a status
  toggle made by the reset, but the snapshot's own toggle is genuine. Only if
  a clk_ring edge falls between that clk_core edge and the reset can the node
  mirror the snapshot one edge before its copy of the reset asserts, and a
  read whose byte 1 passes on that one edge return it. This follows from the
  synchronizer lengths; no bench models it.
