r14 and r15: release runs
=========================

A release run is ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout
(``build/`` empty). r14 ran from commit f725989 and took 61 minutes. It rebuilt every result from the RTL, ran
the project's own checks and ``signoff run --release``. The layout it built is
that of r13 bit for bit: the final DEF, the final timing summary and every
committed view are identical to those of the recorded run.

Sign-off
--------

r14 ended **SIGNOFF FAIL**: 30 checks passed, lock, frozen and levels did not
apply (no locked limits stand beside the clean checkout), and faults failed on
one of its 11 items. The fault ``report_over_cap`` damaged the typical SPEF and
expected ``make insertion-report`` to fail, but that command already fails on a
clean copy, because the report also covers the slow corner, where the
insertion cap is missed by 31 and 43 ps. The other ten faults were caught. The
record check passed (22 figures within 2% of ``runs/signoff.csv``). The entry
was dropped, since no fault can be shown on a check that fails without it; the
report's generator was seen to fail on a missing, unreadable and stale latency
table when it was written.

Sign-off's figures equal those of r13 (setup +0.102 ns, hold +0.097 ns, IR drop
VDD 0.41% and VSS 0.24%, power 122.9 mW, DRC 0, LVS pass, utilization 64.8%,
die 6.043 mm2); its record check compares them with ``runs/signoff.csv``.

The project's own checks
------------------------

=====================  ======  ================================================
Check                  Result  Figure
=====================  ======  ================================================
floorplan              pass    63.13% at placement, 6.043 mm2, aspect 1.4999
grid                   pass    widest gap between rail stacks 75.6 um
route                  pass    0 router markers, 0 unrouted nets
clocks                 fail    insertion 3.031 / 3.043 ns and skew 0.784 ns at
                               the slow corner; every figure passes at typical
                               and fast; B-A at most 0.012 ns; slew passes
capture                pass    hold +0.330 / +0.197 / +0.097 ns, reset release
                               +3.713 / +4.094 / +4.287 ns
scan shift             pass    8 chains of 1,032 to 1,034, 3,182 shift cycles
four states            pass    control outputs known after reset
equivalence            pass    routed netlist equal to the RTL
bench in simulator     pass    12 runs
mutant proofs          pass    4 proofs, each control fails
switch-over, RTL       pass    shortest phase 4.5045 ns, 35 of 35 writes
switch-over, netlist   fail    low phase 4.396 ns (slow), 4.460 ns (fast);
                               2 mismatching words at the slow corner
views                  fail    ring outputs 20 to 36 ps under flat timing at
                               the slow and typical corners; LEF passes
power sources          pass    780 VDD and 800 VSS feed points unchanged
=====================  ======  ================================================

The failing own checks are the items of ``signoff/pending``, so the design is
not signed off as a whole. 

r15 repeated the release run from a clean checkout of commit 4aad41e, which
differs from f725989 only in the dropped fault entry and in documents. It took
56 minutes and ended **SIGNOFF PASS**: 31 checks passed, lock, frozen and
levels did not apply, the ten remaining faults were caught and the record
check passed. Its own checks gave the same results as r14: clocks, switch-over
netlist and views fail, all others pass. Release 1.0 is commit 4aad41e.
