r16: core reset tree and clock balance in the ECO stage
=======================================================

Run r16 is ``make signoff SIGNOFF_ARGS=--record`` on the layout of commit
2705ea2, built from the frozen RTL of commit 34fd125. The placement, the
clock tree and the first routing are those of r13 bit for bit. Only the ECO
stage on the routed layout changed.

Cause
-----

The clock tree of r13 missed the insertion cap by 31 and 43 ps and the skew
by 0.18 ns at the slow corner. Reading its paths gave two causes.

* The tree builder spends skew on setup, and the path that bound it was the
  core reset's release. Placement buffered that net for slew alone, which left
  1,212 buffers in long chains and about 7 ns from the synchronizer to the
  farthest register. With +0.10 ns of recovery slack, the clock unit's
  registers had to stay early, and ungated registers near the root stayed
  with them at 2.25 ns, against 3.03 ns for the latest registers.
* The latest registers sat behind buffers that drive long wires alone. The
  clock of lane 2's terms stage passed a buf_4 whose stage took 0.54 ns, and
  metric buffer 3's registers two stages of 0.43 and 0.48 ns. Sizing up the
  leaf drivers of the latest registers (a trial in r13) had made things worse,
  because the larger cells load the stage above.

Two trials were not kept. A tree built without regard to timing brought the
routed skew to 0.63 ns, but the core reset's recovery check then missed by
1.11 ns (``g_lane[3].u_branch.table_offset[74]``), because the synchronizer's
clock was no longer early. A reset tree built at placement, ahead of the clock
tree, gave the recovery check 0.5 ns of slack, but the changed placement gave
a new clock tree whose latest register (lane 0's loop stage, behind a leaf
stage of 0.50 ns) arrived 0.2 ns later than in r13.

Fix
---

The ECO stage (``flow/eco.tcl``) now starts from the routed layout of r13 and,
before it repairs timing:

* replaces the core reset's chains by a tree of 181 buffers in three levels
  (158 buf_8 over groups of eight loads, 20 and 3 buf_16 above), each at the
  middle of its group;
* takes out the buf_16 that the tree builder put at clk_a and at clk_b, whose
  only load is the test mux beside the pin;
* along the latest register's clock path, sizes up a buffer where that makes
  the latest arrival earlier (three buffers: ``clkbuf_leaf_9__01366_`` buf_4,
  ``clkbuf_5_7__f__01366_`` buf_8, ``clkbuf_leaf_7__01385_`` buf_4);
* gives every register clock pin more than 0.55 ns of mean latency ahead of
  the latest one or two buf_2 of its own (76 buffers over 47 groups).

The design-rule repair now also runs after hold repair, because two hold
buffers 370 um from metric buffer 0's SRAM drove A_DIN[11] and A_DIN[12] at
0.66 and 0.70 ns against the pin's 0.595 ns in a first ECO.

The steps, with ``make check-clocks`` at the slow corner (register and SRAM
clock pins of clk_core, func_b, which is 0.01 ns later than func_a) and the
flow's final setup slack in func_a at the slow corner:

============================================  ============  =========  ===========
ECO stage                                     Largest (ns)  Skew (ns)  Setup (ns)
============================================  ============  =========  ===========
r13 (repairs only)                            3.043         0.784      +0.102
clock balance, clock unit held early          3.010         0.595      +0.105
and no port buffers                           2.906         0.596      +0.105
and the core reset tree, clock unit balanced  2.878         0.563      +0.141
============================================  ============  =========  ===========

Up to the reset tree the worst setup path was the core reset's recovery. With
the tree its slack is +5.35 ns, and the worst path is a data path of clk_core.

Sign-off
--------

r16 ended **SIGNOFF FAIL** on one check: ``rebuilt`` found two files
(``func_a.model.sdc``, ``func_b.model.sdc``) in the build folder's views that
an earlier version of the views target had written, and that the present one
no longer makes. They were removed, and ``signoff run --only rebuilt`` then
passed (10 of 10). Every other check passed (30 of them), and frozen, levels
and record did not apply (record because this run wrote ``runs/signoff.csv``).
The excerpt is ``runs/excerpts/signoff-r16.txt``.

=====================  ==================================  ==================
Figure                 r16                                 r13
=====================  ==================================  ==================
Setup WNS              +0.141 ns (func_a, slow)            +0.102 ns
Hold WNS               +0.090 ns (fast corner)             +0.097 ns
TNS                    0 in every mode and corner          0
IR drop                VDD 0.390% (4.68 mV), VSS 0.241%    VDD 0.414%
Power                  123.0 mW (clock 37.0 mW)            122.9 mW
DRC                    0 violations                        0
LVS                    pass                                pass
Utilization            64.5% at the end                    64.8%
clock_skew_ns          0.563 ns                            0.784 ns
Port skew              0.206 ns                            0.367 ns
Clock slew             118 ps at typical                   118 ps
=====================  ==================================  ==================

Setup and hold per mode and corner, in ns:

==========  =============  =============  =============
Mode        Slow           Typical        Fast
==========  =============  =============  =============
func_a      +0.141/+0.249  +1.775/+0.156  +2.671/+0.090
func_b      +0.805/+0.249  +2.398/+0.156  +3.011/+0.090
scan_shift  +5.631/+0.249  +6.927/+0.156  +7.643/+0.090
==========  =============  =============  =============

The flow's final timing (``build/flow/reports/final.summary``) gives the same
figures to the picosecond.

Recovery and removal are in sign-off's setup and hold figures. In the flow's
final reports the worst recovery slack is +2.668 ns in func_a and +2.628 ns in
func_b at the slow corner (the A- and B-side enable chains behind their reset
synchronizers); the core reset's tree reaches its registers with +5.35 ns. In
scan_shift the resets are held by case analysis, and their release in scan
capture is timed by the capture check (+3.713 ns at the slow corner).

The project's own checks on the same layout: floorplan, grid, route (overflow
pending), clocks (insertion 2.869/2.878 ns, skew 0.563 ns, A/B 0.010 ns),
capture (hold +0.249/+0.156/+0.090 ns, reset release +3.713 ns at slow), scan
shift, four states, equivalence, bench in the simulator, mutant proofs,
switch-over on the RTL, views and power sources passed. The switch-over run on
the routed netlist failed on its low phase only: 4.4040 ns (slow) and
4.4632 ns (fast), with no ring write lost and no mismatch. ``make
insertion-report RUN=r16 COMMIT=2705ea2`` wrote ``runs/insertion_delay.rst``
(PASS).

Not checked: the tree's margin against the cap (0.12 ns) and the skew's
(0.04 ns) were measured on this one layout; a new placement gives a new tree,
and a trial with the reset tree at placement showed that such a draw can come
out 0.2 ns later.
