r24: clock buffers above the leaves inside the engine regions
=============================================================

Run r24 is ``make signoff SIGNOFF_ARGS=--record`` on the layout of commit
3e3b1a2, built from the frozen RTL of commit 34fd125. Floorplan, grid,
placement and scan stitching are those of r18. The clock-tree stage changed,
and every stage after it was run again.

Cause
-----

The open route item of r18 was one global-route edge over capacity by one
track (27 of 26) at x 2764.8 to 2772 um, y 360 to 367.2 um, just above the
east end of the south-east metric buffer's pin edge. The congestion report
names 27 nets across that edge. Three of them are clock nets of the metric
buffer's own gated clock, ``clknet_2_0``, ``_2_2`` and ``_2_3`` of the gate
driver's branch. Their buffers stood in the output strip at x 2873 to 2901 um,
and their loads, the leaf buffers of the capture registers, at x 2370 to
2743 um, so each net ran back west across the crowded corner. The gate driver
itself stood at x 2557 um, in the middle of its registers.

The same held for the whole tree. r18 moved only the leaf buffers into the
engine regions. Of the 745 buffers above the leaves, 300 stood more than
100 um outside the box of their loads, up to 1,230 um, and all of them lay
outside the four engine regions, in the corridor west of the field (x 1640 to
1719 um) or in the output strip east of it (x 2850 to 2920 um). A first trial
added each of them to the group of the region where the tree builder had put
it, so that the legalizer would keep it there. Of the 645 that the stage may
move, it found none inside a region: the tree builder itself places them
outside regions whose group they are not in, before any legalization.

Fix
---

``place_clock_buffers`` (``flow/clock_network.tcl``) now also takes each
buffer above the leaves whose loads all belong to one engine region. Such a
buffer moves to the middle of its loads and joins that region, as the leaf
buffers do, and the deepest go first, so that each buffer finds its loads in
their final places. 424 buffers above the leaves moved. Buffers whose loads
span regions or lie outside them, the trunk and the count buffers' trees, stay
where the tree builder put them. Moving every
buffer of the tree to the middle of its loads, the trunk included, was tried
on the r18 placement and raised the mean register arrival by 0.5 ns at
global route (``runs/r18-regions.rst``).

The clock-tree stage then reported 235 trunk nets against 412, 39 early leaves
raised against 66, and 23 buffers sized up for slew against 56. Over the whole
clock network, the half-perimeter length of the clock nets fell from 288 to
210 mm (211 to 134 mm above the leaves), and 29 buffers stand more than 100 um
outside the box of their loads, all of them on the trunk.

At global route of the filled placement no edge is over capacity (one in r18),
and the flow's estimate of func_a setup at the slow corner reads +0.212 ns
(-0.058 ns in r18). The route check passes with
``0 gcell edges over capacity in the last global route``, and the row
``route.routing.overflow`` left ``signoff/pending``.

Sign-off
--------

r24 ended **SIGNOFF PASS**: 30 checks passed, and frozen, levels and record
did not apply (record because this run wrote ``runs/signoff.csv``). The
faults check ran only its two entries that are not kept for a release. The
excerpt is ``runs/excerpts/signoff-r24.txt``. The run took 145 minutes in
all; sign-off's DRC alone took 94 minutes (32 minutes in r23), nearly all of
it in one deck of extra rules on one thread, and the cause of that was not
looked into.

=====================  ==================================  ==================================
Figure                 r24                                 r18
=====================  ==================================  ==================================
Setup WNS              +0.554 ns (func_a, slow)            +0.545 ns
Hold WNS               +0.101 ns (fast corner)             +0.114 ns
TNS                    0 in every mode and corner          0
IR drop                VDD 0.152% (1.82 mV), VSS 0.098%    VDD 0.282% (3.39 mV), VSS 0.124%
Power                  106.6 mW (clock 21.3 mW)            108.8 mW (clock 22.7 mW)
Wire length            5.29 m                              5.41 m
Cell area              1,134,140 um2                       1,159,660 um2
DRC                    0 violations                        0
LVS                    pass                                pass
Utilization            64.1% at the end                    64.6%
clock_skew_ns          0.504 ns                            0.543 ns
Port skew              0.296 ns                            0.316 ns
Clock slew             68 ps at typical                    75 ps
Overflow edges         0                                   1
=====================  ==================================  ==================================

Setup and hold per mode and corner, in ns:

==========  =============  =============  =============
Mode        Slow           Typical        Fast
==========  =============  =============  =============
func_a      +0.554/+0.284  +2.286/+0.181  +2.951/+0.101
func_b      +1.110/+0.284  +2.246/+0.181  +2.911/+0.101
scan_shift  +5.268/+0.284  +6.699/+0.181  +7.481/+0.101
==========  =============  =============  =============

The flow's final timing (``build/flow/reports/final.summary``) gives the same
figures to the picosecond. The worst recovery slack in the flow's final
reports is +2.814 ns in func_a and +2.774 ns in func_b at the slow corner
(+2.779 and +2.739 ns in r18).

The build folder of this run was seeded with the databases of the r23 release
build up to placement, whose inputs are unchanged, so make ran the flow from
the clock-tree stage on. The flow repeats exactly at its fixed thread count:
once the comment above ``place_clock_buffers`` was edited, make ran the
clock-tree stage again, and its database came out with the same content, so no
later stage ran again.

The clock figures, by ``make check-clocks`` at the slow corner:

=====================  =======================  ==========
Figure                 r24                      r18
=====================  =======================  ==========
Insertion, func_a      2.853 ns max             2.954 ns
Insertion, func_b      2.882 ns max             2.975 ns
Insertion, scan_shift  2.961 ns max             3.060 ns
Mean register arrival  2.645 ns (func_a)        2.727 ns
SRAM clock pins        2.789 ns max (func_a)    2.930 ns
Skew, clk_core         0.504 ns                 0.543 ns
Modes A and B          0.029 ns                 0.021 ns
=====================  =======================  ==========

The project's own checks on the same layout: floorplan, grid, route (no
overflow), clocks, capture (hold +0.284/+0.181/+0.101 ns, reset release
+4.738 ns at slow), four states, equivalence, bench in the simulator, mutant
proofs, switch-over on the RTL, views (largest difference +7.2 ps, func_a
slow) and power sources passed. The stricter antenna check
(``make check-antenna``) gave 0 markers over 31 rules on the new GDS.

* The scan shift simulation failed first with ``no length given for chain
  0``, because the build folder of this run had been seeded with the r23
  release build's databases up to placement but not with its chain list
  (``scan_chains.txt``, written by the unchanged stitching stage). With that
  file in place, ``make scan-sim`` passed (8 chains of 1,032 to 1,034
  registers, 3,182 shift cycles).
* The switch-over run on the routed netlist failed on its low phase, as on
  every layout before: 4.4031 ns at the slow corner and 4.4630 ns at the fast
  one against 4.5045 ns (4.4035 and 4.4630 ns on r18), with no ring write lost
  and no mismatch. The mux path is unchanged, and the item stays in
  ``signoff/pending``.

``make insertion-report RUN=r24 COMMIT=3e3b1a2`` wrote
``runs/insertion_delay.rst``.

Mux path what-if
----------------

``make mux-path-whatif`` on the same layout (the method of r21) gives, in ns:

===============================  ===========  ===========  ===================  ====================
Cells on the path                Distortion   Distortion   Root arrival change  Largest insertion,
                                 A, slow      A, fast      A / B, slow          A / B, slow
===============================  ===========  ===========  ===================  ====================
built (mux2_2, or2_2)            +0.1015      +0.0414      +0.0000 / +0.0000    2.853 / 2.882
or2_1                            +0.0707      +0.0281      +0.0292 / +0.0277    2.882 / 2.910
mux2_1, or2_1                    +0.0578      +0.0216      +0.0510 / +0.0644    2.904 / 2.947
mux2_1, nor2_2 + inv_1           +0.0345      +0.0107      -0.0032 / -0.0088    2.850 / 2.873
mux2_1, nor2_1 + inv_1           +0.0523      +0.0173      -0.0125 / +0.0009    2.841 / 2.883
mux2_1, inv_4 + nand2_2          +0.0342      +0.0138      -0.0191 / -0.0117    2.834 / 2.870
mux2_1, inv_8 + nand2_2          +0.0234      +0.0080      +0.0435 / +0.0514    2.897 / 2.934
mux2_1, inv_16 + nand2_2         +0.0029      -0.0009      +0.1573 / +0.1660    3.010 / 3.048
buf_4, mux2_1, nor2_2 + inv_1    +0.0153      +0.0032      +0.1118 / -0.0088    2.965 / 2.873
buf_4, mux2_1, inv_8 + nand2_2   +0.0042      +0.0006      +0.1586 / +0.0514    3.012 / 2.934
===============================  ===========  ===========  ===================  ====================

With 118 ps left to the cap, a buf_4 at the pad with mux2_1 and nor2_2 with
inv_1 now fits (2.965 ns) and leaves 0.015 ns of distortion at the slow
corner, a low phase of about 4.489 ns. The choices within 5 ps of no
distortion still break the cap, and even inv_16 into nand2_2 misses by 2.9 ps
(low phase, slow) or 0.9 ps (high phase, fast). The switch-over figure stays
open, and the pending row now quotes these figures.

After the run
-------------

CI (``bash .ci/run`` with an empty HOME) on a clean clone of commit 25066fa,
which holds this record, passed 15 of 15 steps in 2,272 s. Its flow, run from
synthesis on, counted no global-route edge over capacity and built the final
layout and netlist byte for byte as this run did:

=========================  ================================================================
File in build/flow         SHA-256
=========================  ================================================================
cuprite_siso.def           ee3708562f4286bd4e0762ed69aeecb5f4bf9d571976be7f1b6534b219fa0d1e
cuprite_siso.v             7cdb7533ee6908f53e6a3241262c37014eebad4b689f6ffb5f97dd7e498a0a56
=========================  ================================================================

CI of commit 8819061, with the record commits that followed, passed 15 of 15
steps on a clean clone in 2,054 s.

So the layout that r24 signed off is the one that a clean checkout builds.
CI runs no DRC, LVS, IR drop or gate-level switch-over, and the whole
sign-off of a clean checkout (a release run) is still to come.

Not checked
-----------

* The first trial (joining the groups in place) and the kept variant were
  judged at global route; only the kept variant was routed.
* Hold at the fast corner is 13 ps lower than on r18 (+0.101 against
  +0.114 ns). The worst hold path is now inside lane 3
  (``terms_apr[16]`` to ``mw_data[16]``) where on r18 it was the count input
  (``cnt_data[13]``), and both lie above the ECO stage's hold margin of
  0.08 ns, which is what the repair aims at. Why that path lost its margin
  was not traced further.
* This layout has not been through a release run (``make signoff
  SIGNOFF_ARGS=--release`` from a clean checkout), so the faults kept for a
  release were not planted on it.
