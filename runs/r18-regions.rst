r18: tie cells and clock leaf buffers inside the engine regions
===============================================================

Run r18 is ``make signoff SIGNOFF_ARGS=--record`` on the layout of commit
68d71e7, built from the frozen RTL of commit 34fd125. The floorplan, grid,
global placement and scan stitching are those of r16. The placement stage,
the clock-tree stage and the ECO stage changed, and every stage after the
placement was run again.

Cause
-----

The open route item of r16 was three global-route edges at or over capacity
at the east ends of two metric buffers' pin edges (x 2765 to 2772 um). Three
density limits near those corners had moved the spots but not removed them.
This time the nets over the spots were traced to their cells.

* Each SRAM test pin that the wrappers tie off (A_BM, A_BIST_BM, A_BIST_DIN
  and the other BIST inputs) gets a tie cell of its own from the placement
  repair. The repair puts it beside its pin, but the legalizer keeps every
  cell outside a region that is not in the region's group, and the area in
  front of each metric buffer's pin edge belongs to its engine's region. 451
  of the 2,112 tie cells at SRAM pins ended more than 30 um from their pins,
  up to 600 um; those of the south-east metric buffer stood in the output
  strip at x 2850 to 2912 um. Three tie wires for each data bit then ran
  along the pin edge to its east end.
* The same rule held for the clock tree. No leaf buffer of the tree stood
  inside an engine region: the leaf buffers of the engines' registers sat in
  the corridor west of the field or in the output strip east of it, on median
  about 300 um from their registers and over 600 um for some. Clock leaf
  wires from the output strip crossed the same corners.

Trials, each judged at global route from the same placement:

======================================================  ==============  ============================
Trial                                                   Overflow edges  Mean register arrival (ns)
======================================================  ==============  ============================
r16 placement, final route again                        1 to 3          n/a
tie cells join their lane                               2               3.030
and clock leaf buffers at their sinks, in the region    1               3.026
and every tree buffer at the middle of its loads        0               3.503
supply via stacks taken out near the pin edges          no change       n/a
======================================================  ==============  ============================

The arrival is the mean late arrival at the register clock pins at the slow
corner with global-route parasitics, before the ECO stage. Moving every
buffer of the tree removed the overflow, but the buffers above the leaves
then drove long wires of their own and the mean arrival rose by 0.48 ns,
which the 3.0 ns cap does not allow, so only the leaf buffers move. Taking
the Metal1-to-TopMetal1 via stacks out of the gcell column at x 2769 um (a
trial on the database) changed the overflow by nothing, so the stacks are
not the cause.

Fix
---

* Placement (``flow/detail_place.tcl``): after the repair, every new cell
  named under a metric buffer or a lane joins that lane's group, as the
  floorplan's own cells do. 448 tie cells joined, and 4 of 2,112 tie cells
  stand more than 30 um from their pins (three at the east end of count
  buffer 4's pin edge and one of metric buffer 0, all within 50 um).
* Clock tree (``flow/clock_tree.tcl``, ``place_clock_buffers`` in
  ``flow/clock_network.tcl``): each leaf buffer moves to the middle of its
  sinks and joins the region there, and the tree is balanced again. 2,368
  leaf buffers moved and 1,850 joined a region. 6,264 of the 6,356 registers
  and clock gates in the regions are now within 50 um of their leaf driver.
* ECO stage (``flow/eco.tcl``): the first build of this layout failed
  sign-off's capacitance check at one pin. The core reset's scan bypass mux (a
  mux2_2, 300 fF at most) drove the three top buffers of the reset tree across
  the die with 347 fF at the slow corner. A buf_16 beside the mux now drives
  them, and the reset tree has four levels.

Sign-off
--------

r18 ended **SIGNOFF PASS**: 31 checks passed, and frozen, levels and record
did not apply (record because this run wrote ``runs/signoff.csv``). The
excerpt is ``runs/excerpts/signoff-r18.txt``.

=====================  ==================================  ==================================
Figure                 r18                                 r16
=====================  ==================================  ==================================
Setup WNS              +0.545 ns (func_a, slow)            +0.141 ns
Hold WNS               +0.114 ns (fast corner)             +0.090 ns
TNS                    0 in every mode and corner          0
IR drop                VDD 0.282% (3.39 mV), VSS 0.124%    VDD 0.390% (4.68 mV), VSS 0.241%
Power                  108.8 mW (clock 22.7 mW)            123.0 mW (clock 37.0 mW)
Wire length            5.41 m                              6.05 m
DRC                    0 violations                        0
LVS                    pass                                pass
Utilization            64.6% at the end                    64.5%
clock_skew_ns          0.543 ns                            0.563 ns
Port skew              0.316 ns                            0.206 ns
Clock slew             75 ps at typical                    118 ps
Insertion, largest     2.975 ns (func_b, slow)             2.878 ns
Modes A and B          0.021 ns                            0.010 ns
Overflow edges         1                                   3
=====================  ==================================  ==================================

Setup and hold per mode and corner, in ns:

==========  =============  =============  =============
Mode        Slow           Typical        Fast
==========  =============  =============  =============
func_a      +0.545/+0.273  +2.272/+0.182  +2.942/+0.114
func_b      +1.083/+0.273  +2.232/+0.182  +2.902/+0.114
scan_shift  +5.293/+0.273  +6.713/+0.182  +7.489/+0.114
==========  =============  =============  =============

The flow's final timing (``build/flow/reports/final.summary``) gives the same
figures to the picosecond. Recovery and removal are in these figures; in the
flow's final reports the worst recovery slack is +2.779 ns in func_a and
+2.739 ns in func_b at the slow corner (the A-side enable chain behind its
reset synchronizer). In scan_shift the resets are held by case analysis, and
their release in scan capture is timed by the capture check (+4.748 ns at the
slow corner).

The project's own checks on the same layout: floorplan, grid, route (overflow
pending, 1 edge), clocks (insertion 2.954/2.975 ns in func_a/func_b, skew
0.543 ns, A/B 0.021 ns, all at the slow corner), capture (hold
+0.273/+0.182/+0.114 ns, reset release +4.748 ns at slow), scan shift, four
states, equivalence, bench in the simulator, mutant proofs, switch-over on the
RTL and power sources passed. Two failed, both listed in ``signoff/pending``:

* the switch-over run on the routed netlist, on its low phase only: 4.4035 ns
  (slow) and 4.4630 ns (fast) against 4.5045 ns, with no ring write lost and
  no mismatch;
* the view check: the timing models give ``ring_in_start`` a hold
  requirement up to 22.2 ps above sign-off's flat timing (13.3 ps at
  typical, 10.6 ps at fast). The models match the timing of the tool that
  writes them to 0.1 ps; the two timers take an a22oi_1 on that path, whose
  input a buf_1 drives with a 0.18 ns slew, at 0.115 and 0.148 ns. On the
  layout of r16 the same port agreed within 0.5 ps.

  Correction, after r19: the two timers take the same arc of that a22oi_1.
  Its B1 and B2 carry ``ring_in_start`` and its complement, and the router's
  timer takes them as switching together, which makes the gate 33 ps faster
  on the early side; sign-off's timer takes each input alone. The models are
  now written with each input timed alone, and the same layout then passes
  the view check (largest difference +6.8 ps, doc/integration.rst, Checks of
  the views).

``make insertion-report RUN=r18 COMMIT=68d71e7`` wrote
``runs/insertion_delay.rst`` (PASS).

Not checked
-----------

* The overflow trials were judged at global route only; only the kept
  variant was routed.
* The leaf buffers moved into the regions change the tree's draw. The
  insertion margin against the cap is 25 ps, against 122 ps in r16, and
  like every figure of the tree it was measured on this one layout. In
  scan_shift, which is listed for information, the largest insertion delay
  is 3.060 ns.
