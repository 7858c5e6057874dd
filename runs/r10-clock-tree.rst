r10 to r12: clock tree, routed repairs and correlation with sign-off
=====================================================================

These runs rebuilt the clock tree and brought the flow's parasitics to
sign-off's. Each was routed in full and checked with ``signoff run --only
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions`` and
``--only power,ir``, and with ``make check-clocks``.

r10
---

The tree of the r09 record (gate drivers, 40 um leaf clusters, a 0.10 ns bound,
slew sizing, early leaves raised, no capture lag), with the trunk still under a
non-default rule of double width and spacing. IR drop was closed: VDD 0.37%
(4.4 mV) and VSS 0.21% at sign-off. The flow's own clock check passed (largest
insertion 2.991 ns, skew 0.531 ns), but it read the router's extraction.
Sign-off failed hold at the fast corner by 0.098 ns on 42 endpoints, where the
flow read +0.149 ns, and slew on 24 pins of the scan enable.

The gap came from the trunk nets. A net of 1,674 um on Metal4 and Metal5 with
74 single-cut vias read 709 ohm in the router's extraction, 2,228 ohm in
sign-off's, and about 1,900 ohm by hand (0.4 um wide wire and 20 ohm a cut).
The router reads the vias of a wide net as several cuts, and the GDS has one.
The scan enable's slew was invisible to the repairs, because scan_en is a
constant in every mode, and moving the clock gates after placement had joined
five gates' enables on one net 1.6 mm long behind a buf_1.

r11 and r12
-----------

The trunk keeps the default width, so both extractions read the same wires,
and the repairs after the tree see scan_en free in scan capture. The routed
repairs aim at 0.15 ns of setup, because the slow corner's 1.12 capacitance
takes about 0.1 ns from the core reset's release, which r11 missed by 0.066 ns
at sign-off's corners. A new ECO stage reads each corner's own parasitics.

The core reset's release crosses the die from one synchronizer through a chain
of about 70 buffers with one load each, which takes about 7 ns. Taking those
buffers out and letting the design-rule repair build the net again (a trial,
not kept) gave -1.13 ns, so the chain stays and the routed repairs shorten it.

Sign-off on r12: every slack item passes (setup +0.011 ns, hold +0.083 ns, the
reset release included). The flow read +0.081 ns and +0.173 ns, still 70 and
90 ps apart, because its final figures came from the router's extraction.
Electrical failed on two SRAM input pins of metric buffer 0 (A_ADDR[6] at
1.19 ns against 0.595 ns) and two hold buffers over 300 fF. IR drop VDD 0.60%,
VSS 0.22%, power 123.4 mW.

The clock tree with sign-off's parasitics, slow corner, clk_core register and
SRAM clock pins (func_a):

=====  ============  ============  ====================================
Run    Largest (ns)  Skew (ns)     Tree
=====  ============  ============  ====================================
r09    3.469         1.014         r08 tree, capture lag, wide trunk
r10    3.441         0.962         rebuilt tree, wide trunk
r12    3.261         0.894         rebuilt tree, default-width trunk
=====  ============  ============  ====================================

The latest sinks are the branch stages of lanes 0 and 1 and the metric buffer
registers in the north half, at the end of trunk arms of about 2 mm whose
delay is mostly that of their vias. The earliest are ungated registers of the
input, timing and output stages near the root.

What followed
-------------

From r13 on, OpenROAD extracts the routed layout as sign-off does, and both
the ECO stage and the flow's final timing read that extraction, one session for
each mode and corner. A trial that raised every clock leaf more than 0.40 ns
ahead of the latest one in the ECO stage was not kept (see r13).
