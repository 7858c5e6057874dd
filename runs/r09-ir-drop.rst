r09: IR drop, flow correlation and reset budgets in scan
========================================================

Run r09 is the first layout with three changes: the scan resets held by case
analysis in shift, the flow timed with sign-off's parasitic corners, and the
Metal5 strap offset moved by half a strap width. It was checked with
``signoff run --only power,ir`` and ``--only corners,parasitics,slack,clocks,
electrical,sdc,constrained,exceptions``, and with ``make check-clocks``.

IR drop
-------

The drop in r08 (VDD 5.99%, VSS 4.85%) was not spread over the engine field.
Sign-off's ``ir/VDD.voltage.csv`` shows that every rail of the die sat within
1.5 mV of its supply except one rail in twenty, which fell by 50 to 72 mV along
most of its length:

====  ==================  ==============  ==================
Net   Rail                r08 worst drop  Every other rail
====  ==================  ==============  ==================
VDD   row 189, y 725.76   71.9 mV         1.48 mV or less
VSS   row 404, y 1538.46  54.1 mV         0.97 mV or less
====  ==================  ==============  ==================

These were the rails that lie under a core Metal5 strap. The final DEF of r08
held no via at all on them: the grid script gave the strap's offset as that of
its lower edge, but pdngen takes it as the centre line, so each strap sat half
a width below its rail and overlapped it by 0.22 um. No stack fitted, and the
rail was fed only from its ends. A rail of 1,400 um fed at its ends drops
0.93 uA/um x 0.307 ohm/um x (1,400 um)^2 / 8, or 70 mV, at the densest tile's
current, which is the figure seen. Halving the TopMetal1 pitch in r07 could
not help, since these rails had no stacks to gain.

Centering the strap on its rail (r09) did not mend it either. pdngen then made
one Metal1-to-Metal5 via array as long as the rail, limited to four cuts by
``-max_columns 4``, and dropped the rail's stacks to TopMetal1, so the rails
still had a single feed in the middle. Sign-off read VDD 5.90% and VSS 5.13% on
r09. The straps now run midway between two rails, and every rail has its own
stack at each TopMetal1 strap of its net. ``make check-grid`` counts the stacks
on each rail of the placed DEF and fails where two lie more than 75.6 um apart.
On the DEF of r09 it fails on 72 rail segments, with gaps up to 1,495 um.

.. image:: ../doc/images/ir_vdd_r08.png
   :alt: VDD drop over the die in r08, full scale 36 mV

The picture shows the worst VDD drop in each 10 um square of r08 (black none,
red 36 mV and over, grey no cell); ``scripts/ir_map.py`` draws it from
sign-off's voltage table.

Flow and sign-off
-----------------

Sign-off read func_a setup +0.315 ns where the flow read +0.556 ns, and fast
hold +0.016 ns where the flow had repaired to +0.200 ns. Two causes were
found:

* The platform's RC script sets each via to 2 ohm, a tenth of the technology
  LEF's 20 ohm a cut that sign-off uses, and that value went into the flow's
  extraction. The extraction rules also give vias far less than the LEF, unless
  ``-lef_res`` is given. A clock net of 1,450 um with 55 vias read 428 ohm in
  the flow, 1,579 ohm with ``-lef_res`` and 1,744 ohm at sign-off.
* Sign-off scales capacitance by 1.12 at the slow corner and 0.88 at the fast
  one. The flow read one SPEF at nominal capacitance for every corner.

Timed in one session with sign-off's own SPEF of r08, the fast hold path gives
+0.016 ns, equal to sign-off, and with the flow's SPEF +0.200 ns. The flow now
restores the LEF's via resistance after the RC script, scales capacitance per
scene, extracts with ``-lef_res`` and writes one SPEF per corner.

On r09, which still had the old extraction in its routed repairs, sign-off read
setup +0.047 ns (flow +0.077 ns) and fast hold -0.072 ns on 179 scan-shift
endpoints of the lanes (flow +0.160 ns), because the flow's repairs had not
seen the via resistance of the clock nets.

Clock tree
----------

With sign-off's parasitics the r09 tree reached 3.469 ns at the slow corner,
over the 3.0 ns cap, with a skew of 1.014 ns. The r08 figures of the
project's own script (2.828 ns, 0.582 ns) had been read with the low via
resistance and nominal capacitance. The latest sinks were the capture
registers of the SRAMs, which the tree had clocked 0.2 ns after their SRAM on
purpose, and the lanes behind their size-1 clock gates. The earliest were
ungated registers of the output, a priori and sequencer stages near the root.
The r10 tree changes the following:

* Each clock gate drives its branch through a buf_8 beside it. A gate that
  drove 0.065 pF itself took 0.49 ns with a 0.41 ns edge.
* A leaf cluster spans at most 40 um, so no leaf net runs across a lane.
* The tree builder's skew bound is 0.10 ns.
* Every clock buffer whose loads see more than 0.15 ns of slew is sized up, in
  up to three rounds.
* Leaves more than 0.12 ns ahead of the mean get one more buffer, except those
  of the clock unit, whose early clock lets the core reset's release cross the
  die.
* The capture lag is gone. The SRAM read path has 0.874 ns of slack at the slow
  corner with the capture register clocked 0.09 ns before its SRAM, since the
  capture register sits at the SRAM's pin.

Trial trees built from one placement, read at placement with the slow corner's
parasitics (clk_core register and SRAM clock pins):

==========================================  =====  =====  =====  =====
Tree                                        Min    Mean   Max    Skew
==========================================  =====  =====  =====  =====
gate drivers only                           2.008  2.406  2.702  0.695
clusters of 60 um                           2.212  2.435  2.691  0.480
buffers every 400 um at most                3.107  3.304  3.425  0.317
clusters of 40 um                           2.202  2.390  2.583  0.382
clusters of 30 um                           2.156  2.365  2.566  0.410
clusters of 40 um, skew bound 0.10 ns       2.307  2.461  2.626  0.319
==========================================  =====  =====  =====  =====

A bound on the distance between tree cells made the tree deeper (4.68 to
4.96 ns at 200 um) and was not kept.

Scan resets
-----------

The scan_shift recovery miss of r06 and r08 (-0.876 ns) came from giving
``rst_core_n`` the 8 ns budget of the core ports, counted from the core tree's
mean arrival of about 2.5 ns, while the B-side enable stage of the glitch-free
mux captures on the falling edge of the B tree at about 10.5 ns. The test
program holds both resets released during shift, so scan_shift now sets them
by case analysis, and the capture check times their release from 3 to 5 ns
after a rising clk_scan edge. On r08 the release then meets the B-side stage
with 4.81 ns at the slow corner and 4.75 ns at the fast one. In r09 the
scan_shift setup slack is +5.819 ns (flow), and sign-off found nothing under
the pending row, which was removed.
