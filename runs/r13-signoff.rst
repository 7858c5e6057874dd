r13: whole sign-off of the layout of commit ac01785
===================================================

Run r13 is ``signoff run --record`` on the layout that ``make route`` builds
from commit ac01785, with the frozen RTL of commit 34fd125. It ends **SIGNOFF
PASS**: 31 checks pass, and frozen, levels and record do not apply (record
because this run wrote ``runs/signoff.csv``). The project's own checks ran on
the same layout; the clock, view and switch-over checks fail, as listed below
and in ``signoff/pending``.

What changed since r12
----------------------

* OpenROAD extracts the routed layout (``flow/extract.tcl``) exactly as
  sign-off does. The ECO stage reads that extraction, one corner for each
  scene, and the flow's final timing (``flow/report.tcl``) is taken in one
  OpenROAD session for each mode and corner.
* The ECO stage repairs design rules with scan_en free in scan capture and the
  core reset's buffer chain held, then setup and hold. A first ECO let the
  design-rule repair lengthen the reset chain and read -2.3 ns; holding it gave
  +0.104 ns.
* Output ports get a buf_4, and the metric buffers' pin corners a 60% density
  limit.

Two trials in the ECO stage were not kept. Raising every clock leaf more than
0.40 ns ahead of the latest buffered 2,220 of 2,353 leaves, because a leaf on a
falling edge read as the latest. Sizing up the drivers of the 120 leaves over
2.95 ns raised the largest insertion delay from 3.031 to 3.209 ns, since the
larger cells load the stage above them.

Sign-off figures
----------------

=====================  ==================================
Figure                 r13
=====================  ==================================
Setup WNS              +0.102 ns (func_a, slow)
Hold WNS               +0.097 ns (fast corner)
TNS                    0 in every mode and corner
IR drop                VDD 0.414% (4.97 mV), VSS 0.240% (2.88 mV)
Power                  122.9 mW (clock 36.9 mW)
DRC                    0 violations, 862 rules
LVS                    pass, 228,189 instances, 73,766 nets, 307 ports
Utilization            64.8% at the end
Die                    6.043 mm2, aspect 1.4999
Clock slew             118 ps at typical
clock_skew_ns          0.784 ns
Port skew              0.367 ns (clk_core, slow), limit 0.5 ns
=====================  ==================================

Flow and sign-off
-----------------

The flow's last figures (``build/flow/reports/final.summary``) and sign-off's,
worst slack in ns:

==========  =======  ===============  ===============  ===========  ===============  ===============  ===========
Mode        Corner   Setup, flow      Setup, sign-off  Difference   Hold, flow       Hold, sign-off   Difference
==========  =======  ===============  ===============  ===========  ===============  ===============  ===========
func_a      slow              +0.102           +0.102        0 ps           +0.330           +0.330        0 ps
func_a      typ               +1.766           +1.766        0 ps           +0.197           +0.197        0 ps
func_a      fast              +2.661           +2.661        0 ps           +0.097           +0.097        0 ps
func_b      slow              +0.795           +0.795        0 ps           +0.330           +0.330        0 ps
func_b      typ               +2.389           +2.389        0 ps           +0.197           +0.197        0 ps
func_b      fast              +3.007           +3.007        0 ps           +0.097           +0.097        0 ps
scan_shift  slow              +5.695           +5.695        0 ps           +0.330           +0.330        0 ps
scan_shift  typ               +6.964           +6.964        0 ps           +0.197           +0.197        0 ps
scan_shift  fast              +7.657           +7.657        0 ps           +0.097           +0.097        0 ps
==========  =======  ===============  ===============  ===========  ===============  ===============  ===========

The flow's settings keep 0.05 ns of setup and 0.08 ns of hold in the ECO stage;
sign-off reads +0.102 ns and +0.097 ns. Sign-off's mean core clock arrival at
func_a slow (2.623 ns) and its skew (0.784 ns) equal those of ``make
check-clocks``, since both now read the same extraction.

The project's own checks
------------------------

=============================  ======  ==========================================
Check                          Result  Figure
=============================  ======  ==========================================
floorplan                      pass    63.13% at placement, 6.043 mm2, 1.4999
grid                           pass    widest gap between rail stacks 75.6 um
route                          pass    0 router violations, overflow pending
capture                        pass    hold +0.330/+0.197/+0.097 ns, reset
                                       release +3.713/+4.094/+4.287 ns
scan shift                     pass    8 chains of 1,032 to 1,034
four states                    pass    control outputs known after reset
equivalence                    pass    routed netlist equal to the RTL
clocks, insertion              fail    3.031 ns (func_a), 3.043 ns (func_b) slow
clocks, skew                   fail    0.784 ns slow, 0.567 typ, 0.442 fast
clocks, modes and slew         pass    B-A at most 0.013 ns, slew 0.177 ns
views                          fail    ring outputs 20-36 ps under flat timing
switch-over, RTL               pass    4.5045 ns, 0 writes lost, 0 mismatches
switch-over, netlist           fail    low phase 4.396 ns slow, 4.460 ns fast
=============================  ======  ==========================================

The switch-over netlist run at the slow corner also read two mismatching
extrinsic words (668 and 669 of codeword 0, one with unknown bits) at the
switch to B, where the bench's port sampling changes clock; the cause is not
yet settled. At the fast corner it read none.
