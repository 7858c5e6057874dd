r27: the inside bench catches mutant 19
=======================================

r27 is ``signoff run signoff/cuprite_siso.toml --only
design,bench,coverage,mutants`` on the working tree of commit d3fab4b with the
changes to the benches that the next commit holds: the run ``close_window`` in
the bench and the inside bench in ``tests/assertions``, which the sign-off
configuration names as an extra bench. The RTL is the frozen RTL of commit
34fd125; nothing that the flow reads changed, so no layout was built. The
excerpt is ``runs/excerpts/signoff-r27.txt``.

Cause
-----

Mutant 19 (``'~run' stuck at 1`` in ``u_regs.quiet``) survived every whole
sign-off up to r26. It lets the core read idle in a cycle in which the lanes
step while every port unit is quiet, which happens only between the last
extrinsic word of a pass and the first of the next, with the other bank full
and the a priori buffer full. It reaches STATUS only if the ports close at that
edge and the core takes a STATUS snapshot at it, and the interface does not
bound when STATUS first reads idle after the ports close, so no check on the
ports can see it.

Fix
---

The run ``close_window`` closes the ports at the first edge of that window in
five tries, on a stepped clk_a with STATUS read after every edge, and the inside
bench compares each idle value's edge with the last edge at which lane 0's
clock gate enable was high. It reads the enable at the kit's clock gate cell
through a bound module, since that instance name is left in the flattened model
that the mutant check builds. The design is unchanged. Before the run went in,
it was built by hand on the RTL and on the RTL with the mutant written in: the
RTL passed at seeds 1 to 4 and 12, the mutant failed at each (1 to 4
mismatches).

Before and after
----------------

==========================  ======================  ======================
Check                       r26 (whole sign-off)    r27
==========================  ======================  ======================
design                      PASS                    PASS (14 of 14)
bench                       PASS, 12 runs           PASS, 12 runs, 33 s
coverage, lines             99.4%                   99.4% (688 of 692)
coverage, branches          98.9%                   98.9% (360 of 364)
mutants, all modules        28 of 30                29 of 30 (96.7%)
mutants, control logic      18 of 20                18 of 20 (90%)
survivors                   19, 29, 97, 109         29, 97, 109
==========================  ======================  ======================

Mutant 19 is caught by ``cuprite_siso_assert_tb.test=close_window,seed=12``.
The survivors 29, 97 and 109 are proved equal to the RTL wherever the interface
reads the outputs (``make proofs``). Sign-off's notes say that by the design's
own bench alone, which is what a release counts, the figures stay at 28 of 30
and 18 of 20, and coverage does not change. The verdict was SIGNOFF PARTIAL,
4 passed, as with any run with ``--only``. The whole sign-off of this commit is
the next run.
