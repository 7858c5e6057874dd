r08: whole sign-off on the capture-repaired layout
==================================================

The whole sign-off ran with ``--record`` on the layout of commit ab94332 (the
frozen RTL of 34fd125, with hold repaired in the capture check) in 40 minutes.
Verdict: SIGNOFF OPEN, with 27 checks passed and two open items, both in
signoff/pending: ir and slack. runs/signoff.csv holds the recorded figures.

Worst slack per mode and corner (ns, setup / hold):

==========  ===============  ===============  ===============
Mode        slow             typical          fast
==========  ===============  ===============  ===============
func_a      +0.315 / +0.504  +1.852 / +0.198  +2.738 / +0.016
func_b      +0.979 / +0.504  +2.465 / +0.198  +3.052 / +0.016
scan_shift  -0.876 / +0.504  +0.078 / +0.198  +0.599 / +0.016
==========  ===============  ===============  ===============

=========================  =======================================
Figure                     Value
=========================  =======================================
IR drop                    VDD 5.99% (71.9 mV), VSS 4.85% (58.2 mV)
Power (workload, typical)  103.8 mW
DRC, LVS                   0 violations, pass
Router violations          0
Utilization at the end     64.0%
Clock slew at typical      107 ps
Sign-off's clock skew      0.654 ns
Coverage                   lines 99.4%, branches 98.9%
Mutants                    27 of 30, control 16 of 20
=========================  =======================================

Sign-off reads func_a slow setup at +0.315 ns where the flow's own final
timing reads +0.556 ns. The flow times with its own extraction; sign-off
extracts again with the slow corner's maximum RC. Sign-off's figure
is the one that counts. The fast-corner hold of +0.016 ns is the smallest
margin left.

Against r06, the capture repair changed the repair's course: func_a slow
setup fell from +0.564 to +0.315 ns and the IR drop on VDD rose from 5.47% to
5.99%, with its worst point again at the east edge of the engine field.
What was not run: density in DRC, and the inside of the SRAMs in DRC and LVS,
which the kit gives as black boxes.

make check-clocks on the same layout passes at every corner (clk_core, ns):

======  =============================  ==========================  ======  =====
Corner  Registers min/mean/max         SRAMs min/mean/max          Skew    B - A
======  =============================  ==========================  ======  =====
slow    2.246 / 2.452 / 2.828          2.388 / 2.460 / 2.569       0.582   0.001
typ     1.426 / 1.563 / 1.803          1.507 / 1.563 / 1.628       0.376   --
fast    0.946 / 1.043 / 1.205          0.996 / 1.042 / 1.078       0.258   --
======  =============================  ==========================  ======  =====
