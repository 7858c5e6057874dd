r06: first whole sign-off run
=============================

The whole ``signoff run signoff/cuprite_siso.toml`` ran on the layout of r05
(commit 56852f4, configuration of commit 8796660) in 45 minutes. Verdict:
SIGNOFF FAIL, with 26 checks passed and four failed: slack, routing, ir and
record.

========================  ===============================================
Check                     Result
========================  ===============================================
bench, gatesim            18 of 18, 24 of 24
coverage                  lines 99.4%, branches 98.9%
mutants                   27 of 30 (90%), control 16 of 20 (80%)
equiv, rtl, structure     pass (scan compared with scan_en = scan_mode = 0)
crossings                 11 of 11 (one listed with its reason only)
sdc, constrained,         pass
exceptions, electrical
clocks                    30 of 30, clock slew 103 ps at typical
slack                     fail: scan_shift slow recovery -0.879 ns
routing                   fail: only a pending row with nothing under it
antenna, grid, macros     pass
power                     103.9 mW (workload, typical corner)
ir                        fail: VDD 5.47% (65.7 mV), VSS 5.02% (60.3 mV)
drc                       0 violations (density not checked)
lvs                       pass (SRAMs as the kit's black boxes)
goals                     die 6.043 mm2, aspect 1.4999, 7,620 engine-cycles
record                    no runs/signoff.csv yet
========================  ===============================================

Worst slack per mode and corner (ns, setup / hold):

==========  ===============  ===============  ===============
Mode        slow             typical          fast
==========  ===============  ===============  ===============
func_a      +0.564 / +0.505  +2.135 / +0.225  +2.905 / +0.040
func_b      +1.449 / +0.505  +2.468 / +0.225  +3.054 / +0.040
scan_shift  -0.879 / +0.505  +0.078 / +0.225  +0.600 / +0.040
==========  ===============  ===============  ===============

Sign-off's own ``clock_skew_ns`` figure reads 0.648 ns, where our insertion
delay script reads 0.586 ns at the slow corner from the mean of the early and
late arrival. Its clocks check passed, and the two figures are not taken the
same way. The difference is noted rather than the 0.6 ns target claimed met.

Causes and what followed:

* IR drop: the Metal1 rails are fed only where a TopMetal1 strap crosses them,
  every 75.6 um, because r05 removed the via stacks along the rails under the
  Metal5 straps. The worst points sit in the dense engine field and at the
  east edge. Halving the TopMetal1 pitch to 37.8 um halves the rail length
  between feeds, which a trial tested (r07).
* Routing: the pending row for the one global-route edge belonged to the
  flow's own route check, and sign-off's routing check passed. The row now
  carries a key that only the route check reads.
* Slack: the scan_shift recovery miss of rst_core_n at the B-side enable chain
  stays pending, with the two rows merged into one that covers both setup in
  the flow and recovery at sign-off.
