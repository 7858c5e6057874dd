r29 to r32: reset-domain crossings of the ring handshakes, new layout, standalone SDC views
===========================================================================================

* r29 is the flow and the project's own checks on the working tree that
  commits 2affb9f and a80cb7a hold, with partial sign-off runs on it.
* r30 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
  commit a80cb7a. It rebuilt the r29 layout byte for byte, and its floorplan
  check failed on the scan chains, so it was stopped during the sign-off
  command's run.
* r31 is the flow and the own checks on the working tree of commit e8c9794,
  whose scan stitching mends that, with partial sign-off runs on it.
* r32 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
  commit e8c9794, which rebuilt the r31 layout byte for byte.

Cause
-----

Each end of the ring handshakes saw the other side's reset through a copy
whose assertion was asynchronous:

* The core end (``siso_ring_core``) was cleared by ``link_rst_n = rst_n &
  ring_rst_n``, where ``ring_rst_n`` was the clk_core copy of ``rst_ring_n``
  with asynchronous assertion. A ring reset late in the clk_core cycle in which
  ``wr_valid`` was high cleared the strobe mid-cycle. The fall ran through the
  write decode of ``siso_core_regs`` to the D pins of the table, gains,
  iteration count, COMMIT, APPLIED, MODE and PORTS registers, none of which
  the ring reset clears, so at the next edge a register could take part of the
  new value, APPLIED could read neither the old nor the new count, and MODE
  could go metastable.
* The ring node (``siso_ring``) used its clk_ring copy of ``rst_core_n``, also
  asserted asynchronously, as data in the read value and the write response.
  A core reset just before the edge that registers byte 3 of a write turned
  0x01 into 0x02 over paths of different length, so ``ring_out`` could take
  0x00 or 0x03, and a read could mix the mirrored snapshot with 0x0003.

The zero-delay benches could not show either, because there an asynchronous
clear always lands between clock edges. Sign-off's crossing check does not
judge reset-domain crossings.

Fix
---

Each copy is now a two-stage synchronizer in the other domain's clock
(``u_clocks.u_rst_ring_core`` in clk_core, cleared by the core reset, and
``u_clocks.u_rst_core_ring`` in clk_ring, with no reset of its own), and acts
only as a synchronous clear: of the core end's write strobe, acknowledge,
status request and their synchronizers, and of the node's queue, request,
acknowledge, mirror valid bit and their synchronizers (new module
``siso_sync_clear``). The node's read data and responses take the copy
directly, so they see the core reset only on clk_ring edges. The core's
request synchronizer stays two stages longer than its copy, so the toggle
that a ring reset leaves is cleared before it can emerge. The register count
is unchanged (8,264), and synthesis gives 58,295 cells against 58,280.

The interface specification (Resets) now says on which edges each end sees
the other side's reset: the node from the third or fourth clk_ring edge after
``rst_core_n`` falls, the core end from the third or fourth clk_core edge
after ``rst_ring_n`` falls. A write whose byte 3 passes before the node sees a
core reset is answered 0x01 and discarded with the queue.

Tests
-----

``make rdc`` (``tests/rdc``, in CI and in ``make signoff``) runs the clock
unit, the ring node, the core end and the core registers in four states and
turns into X every register bit that takes a signal moved inside its cycle by
the other side's reset (``tb/README.rst``, Reset-domain crossings):

===================  ==================================================================
RTL                  Result
===================  ==================================================================
commit cba401d       ``RDC FAIL: 8 of 8 seeds, 1490 errors; 826 core and 608 ring
                     crossings inside a cycle made 4037 and 1399 register bits unknown``
commit 2affb9f       ``RDC PASS: 8 seeds; 1152 ring resets around a core write (1009
                     landed whole, 143 dropped whole, 0 late strobes); 608 core resets
                     around a response (writes 144 done, 80 retry; reads 288 snapshot,
                     96 reset value); 0 core and 0 ring crossings inside a cycle``
===================  ==================================================================

The bench also failed on two copies of the new RTL with one reset copy four
stages long. The top-level bench's run ``switch_resets`` (seed 8) failed on
the new RTL with "write to register 30 during core reset answered 01,
expected retry", because its ring model expected the node to see a core reset
at once; the model now follows the revised Resets section, and all twelve runs
pass. The clock unit and ring unit benches follow it too.

Sign-off's mutant check (``--only lock,design,bench,coverage,mutants`` on the
working tree) drew a new set of mutants: 30 of 30 over all modules (29 of 30
by the design's own bench alone, survivor 20, which only the inside bench
catches) and 18 of 20 in control logic (survivors 97 and 109, which ``make
proofs`` proves equal at the interface). Coverage is 99.4% of lines and 98.9%
of branches.

SDC views
---------

The SDC views kept ``source /opt/signoff/sdc.tcl`` and the ``at_mean_arrival``
queries, so without that installation nothing after line 67 was read, and
with it the budgets counted from the clock port. ``flow/views.tcl`` now writes
the clock unit's pins and a ``-reference_pin`` for each budget, resolved on
the routed layout (``doc/integration.rst``, Hand-off views). ``make
check-views`` reads each view in OpenSTA with the installation hidden:

==========================================  ===================================================
Input                                       Result (func_a, slow)
==========================================  ===================================================
Views of commit cba401d                     ``VIEWS FAIL func_a slow: ... does not read in a
                                            plain timer (Error: cuprite_siso_func_a.sdc, 67
                                            couldn't read file "/opt/signoff/sdc.tcl" ...)``
New view without its reference pins         ``VIEWS FAIL func_a slow: 1188 of 1188 port delays
                                            off sign-off's by more than 5.0 ps or missing,
                                            largest difference -2780.8 ps``
Installation left visible                   ``VIEWS FAIL func_a slow: the sign-off installation
                                            is visible to the plain timer session``
New views, layout of r29                    ``VIEWS PASS func_a slow: 1188 port delays within
                                            5.0 ps of sign-off's, largest difference -2.6 ps``
New views, layout of r31 (e8c9794)          ``VIEWS PASS func_a slow: 1188 port delays within
                                            5.0 ps of sign-off's, largest difference -0.7 ps``
==========================================  ===================================================

All nine views and corners pass on both layouts, with largest differences of
-2.6, +2.0 and -0.7 ps (slow, typical, fast) on that of r29 and -0.7, +1.6 and
-0.9 ps on that of r31. The failing inputs were tried on the layout of r29.

Layouts (r29 to r31)
--------------------

The flow of r29 ran from synthesis to the final timing in 10.5 minutes on the
working tree, with no global-route edge over capacity and no router marker,
and every own check that it ran passed. It did not run the floorplan check,
and r30 then failed it:

::

    scan_chains    FAIL  chain 0 leaves the synchronizer stage u_ring_core.u_ack_sync.stage[0]$_DFF_PP0_
                         for u_ring_core.u_ack_sync.stage[3]$_DFF_PP0_; chain 0 leaves the synchronizer stage
                         u_ring_core.u_request_sync.stage[0] ...

The stages of the new synchronizers reach each other through their clear
gates, and the scan stitcher kept a register just ahead of its load only
where that load was a D pin, so it ordered these stages by location. It now
also follows one gate whose output loads nothing but the next D pin (493
registers kept ahead of their load), and the layout of r31 passes the check
with 8 chains of 1,033. Until it was stopped, r30 passed 17 of the sign-off
command's checks on the layout of r29 (lock, rebuilt, design, size, bench,
structure, placement, antenna, parasitics, electrical, slack, corners, grid,
equiv, crossings, macros and coverage), and every own check but the floorplan
check passed, the gate-level switch-over aside, which missed as listed
(``runs/excerpts/signoff-r30.txt``).

=========================================  ===================  ===================  ===================
Figure                                     r31 (e8c9794)        r29 (a80cb7a)        r24 (3e3b1a2)
=========================================  ===================  ===================  ===================
Setup WNS, func_a slow (sign-off)          +0.574 ns            +0.514 ns            +0.554 ns
Setup WNS, func_b slow                     +1.238 ns            +1.246 ns            +1.110 ns
Setup WNS, scan_shift slow                 +5.618 ns            +5.321 ns            +5.268 ns
Hold WNS, worst (fast)                     +0.105 ns            +0.174 ns            +0.101 ns
Insertion, largest (slow)                  2.659 ns (func_a)    2.831 ns (func_a)    2.882 ns (func_b)
func_b - func_a                            0.035 ns             0.025 ns             0.029 ns
Skew (check-clocks and sign-off)           0.385 ns             0.389 ns             0.504 ns
Port skew (sign-off)                       0.189 ns             0.205 ns             0.296 ns
Clock slew at typical (sign-off)           73 ps                78 ps                68 ps
Capture hold (fast) / reset release        +0.105 / +3.460 ns   +0.174 / +3.647 ns   +0.101 / +4.738 ns
Switch-over low phase, netlist slow/fast   4.4026 / 4.4629 ns   4.4079 / 4.4645 ns   4.4031 / 4.4630 ns
=========================================  ===================  ===================  ===================

The partial sign-off ``--only timing,crossings,structure`` passed all ten
checks on both new layouts, crossings with 12 of 12 items under the revised
entries. ``make mux-path-whatif`` on the layout of r31, whose tree leaves
341 ps to the cap, finds the closest cell choice within the cap (2.817 ns)
still about 5 ps short of half the period at the slow corner
(``doc/switchover.rst``), so the gate-level switch-over stays in
``signoff/pending``.

Sign-off (r32)
--------------

r32 took 76 minutes from an empty ``build/``, beside the locked limits (lock
2 of 2). The flow rebuilt the layout of r31 byte for byte:

=========================  ================================================================
File in build/flow         SHA-256
=========================  ================================================================
cuprite_siso.def           31a961de03084af1ba07c9cbc3d9b592f27bc278888bb6dbe0b9bbc8b64873c0
cuprite_siso.v             41d7b52398494e374743c7d13505cba2409137748f1462fdb3959f75c526a701
=========================  ================================================================

The sign-off command ended **SIGNOFF PASS**: 31 checks passed, frozen and
levels did not apply, and record wrote its 20 figures to ``runs/signoff.csv``
(setup slack, hold slack, power, wire length, cell area, synthesized cells and
the excepted endpoints moved). Out of a release it planted 2 of its 11 faults,
and both were caught. The mutant check caught 30 of 30 over all modules and 18
of 20 in control logic (96.7% and 90.0% by the design's own bench alone), with
the survivors 97 and 109 that ``make proofs`` proves. Coverage is 99.4% of
lines and 98.9% of branches. The excerpt is ``runs/excerpts/signoff-r32.txt``.

Setup / hold WNS in ns, TNS 0 everywhere:

==========  ===============  ===============  ===============
Mode        slow             typical          fast
==========  ===============  ===============  ===============
func_a      +0.574 / +0.369  +2.365 / +0.206  +3.002 / +0.105
func_b      +1.238 / +0.369  +2.325 / +0.206  +2.962 / +0.105
scan_shift  +5.618 / +0.369  +6.916 / +0.206  +7.638 / +0.105
==========  ===============  ===============  ===============

Static IR drop VDD 0.129% (1.54 mV), VSS 0.079% (0.95 mV); DRC 0, router
violations 0, LVS pass; clock skew 0.385 ns, port skew 0.189 ns, clock slew
73 ps at typical; utilization 64.32% at the end; die 3010.56 x 2007.18 um
(6.043 mm2); power 107.0 mW on the workload; wire 5.443 m.

The project's own checks, all run by ``make signoff`` on the same layout,
passed but one: floorplan and grid, route (0 global-route edges over, 0 router
markers), clocks (insertion at most 2.659 ns, skew 0.385 ns), capture (hold
+0.369 / +0.206 / +0.105 ns, reset release +3.460 / +3.943 / +4.188 ns), scan
shift (8 chains of 1,033), four states, reset-domain crossings, equivalence,
the bench in the simulator (12 runs), the mutant proofs (4), the switch-over
on the RTL, the views (LEF, six models within 7.1 ps, nine SDC views within
1.6 ps) and the power sources (780 VDD and 800 VSS points, unchanged). The
switch-over on the routed netlist missed on its low phase (4.4026 ns slow,
4.4629 ns fast), as listed in ``signoff/pending``, so make exits 2.

No ECO script or metal patch of the layout of r24 had to be set aside: the
flow's ECO stage finds its objects by query and ran on the new layout as on
the old one.

Not checked
-----------

* The bench's four-state model of a crossing covers the signals it watches
  (the core registers' strobe, address and data, and the inputs of the node's
  read and response logic). A register that takes a watched signal through
  logic that the model does not list would go unjudged.
* A snapshot that the core end takes at the clk_core edge at which a core
  reset asserts can mix old and reset values, since the status sources and
  the snapshot register are in the core domain and only the sources are
  cleared. A phantom status toggle left by that reset can let the node mirror
  such a snapshot before it sees the core reset, for at most one clk_ring
  cycle. No bench models this case.
