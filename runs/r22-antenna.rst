r22: antenna check of the GDS with a stricter deck
==================================================

r22 is ``make check-antenna`` on the GDS of the layout of commit 68d71e7 (the
layout of r18 and of releases 1.2 and 1.3), with the working tree of commit
25d572f and the new script ``scripts/check_antenna.py``. It took 16.5 minutes
on one thread.

Why
---

Sign-off's DRC judges the kit's rules with antennas left aside, and the
router's own antenna check and repair work on the LEF abstracts of the cells
and SRAMs. Nothing had judged the antenna rules in the merged GDS. The kit's
antenna deck, moreover, takes a net as protected when a diode of more than
0.16 um2 lies anywhere on it, also where only a higher metal joins the diode
to the gate; the wires of the lower layers are then judged against the
protected ratios although no diode protects the gate while they are made.
That case arises wherever a driver reaches a gate only through an upper
layer, and at the block's input pins, whose drivers stand in the top.

How
---

``scripts/check_antenna.py`` writes a copy of the kit's antenna deck in which
no net counts as protected, and a layer's ratio is taken as zero only where a
diode joins the gate through that layer and the layers below it. Each of its
changes must apply exactly once, so that a changed kit deck stops the check.
It runs the copy on the GDS and fails on any marker, on a deck that stops and
on a report that is missing or names no rule.

Results
-------

The check ended ``ANTENNA PASS build/flow/cuprite_siso.gds: 0 markers over 31
rules``: no gate of the block breaks a ratio rule on any metal or via layer
(Ant.a to Ant.i of the kit's deck, each with no credit for diodes joined only
through a higher layer).

The nets that start at the block's input pins have no diode inside the
block, so this copy judges them with no credit for the top's drivers, and
they pass. The top adds its own wire to each pin, which its own antenna check
judges with the figures of the LEF view.

Checks of the script
--------------------

The check was seen to fail on bad input. ``tests/faults/antenna_probe.py``
writes the kit's sg13g2_inv_1 with a 200 um Metal1 wire on its input and no
diode; the check gave ``ANTENNA FAIL`` with 14 markers (Ant.b on Metal1 to
TopMetal2) and exit 1. With a 10 um wire (``-rd length=10``) it passed. A
wrong top cell name stopped the deck and gave ``ANTENNA FAIL ... the deck
stopped with exit 1``, and a first run on the block, whose report path the
deck took relative to the GDS's folder, gave ``ANTENNA FAIL ... report not
read`` after 18 minutes; the script now passes absolute paths.
