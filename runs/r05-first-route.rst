r05: clock tree and routing at full size
========================================

The RTL of commit 34fd125 went through the whole flow (commit 56852f4):
tree, repair at the slow and fast corners, global routing, antenna repair,
fill without decap, detailed routing and the final extraction. The flow takes
about 4.5 minutes from the placed design.

Two problems stopped the first attempts:

* Global routing overflowed by about 60,000 tracks. The grid connected Metal1
  to Metal5 with a via stack along the whole length of every rail under a
  Metal5 strap, which walled off Metal2 and Metal4 every 75.6 um. Each rail
  now gets one short stack and is fed through TopMetal1.
* Placement's repair had put 1,374 buffers on the ideal clock nets and 539
  behind the SRAM outputs, so the tree builder made trees 60 levels deep. The
  tree stage removes them first. The buffers behind the SRAM outputs came
  from a load limit of 6.4e-14 pF on A_DOUT in the flow platform's 1024x64
  view; sign-off uses a corrected copy of that view.

Final timing on extracted parasitics (worst setup / worst hold, ns):

==========  ===============  ===============  ===============
Mode        slow             typical          fast
==========  ===============  ===============  ===============
func_a      +0.649 / +0.482  +2.173 / +0.303  +2.891 / +0.200
func_b      +1.487 / +0.482  +2.468 / +0.303  +3.048 / +0.200
scan_shift  -0.794 / +0.482  +0.142 / +0.303  +0.664 / +0.200
==========  ===============  ===============  ===============

Clock tree on the final layout (make check-clocks, all pass):

======  =============================  ==========================  ======  =====
Corner  Registers min/mean/max (ns)    SRAMs min/mean/max (ns)     Skew    B - A
======  =============================  ==========================  ======  =====
slow    2.249 / 2.452 / 2.835          2.392 / 2.458 / 2.535       0.586   0.003
typ     1.426 / 1.563 / 1.810          1.509 / 1.561 / 1.614       0.383   0.002
fast    0.943 / 1.043 / 1.209          0.997 / 1.040 / 1.082       0.266   0.001
======  =============================  ==========================  ======  =====

The worst clock-pin slew at the typical corner is 99 ps at a register and
98 ps at an SRAM. The SRAM capture registers are clocked 0.19 to 0.21 ns
after their count buffer and 0.22 to 0.28 ns after their metric buffer.
Skew at the slow corner has only 14 ps in hand.

Routing: 0 router violations, 0 antenna violations, 0 unrouted nets, and one
gcell edge over capacity by one track in the last global route, at a metric
SRAM's pin-side corner. Utilization is 63.3% after the tree and 64.0% at the
end. 73,135 cells without fill: 8,264 scan registers, 1,485 clock buffers and
1,111 delay cells among them.

Open after this run:

* scan_shift at the slow corner misses by 0.794 ns on two endpoints: the
  recovery of rst_core_n at the B-side enable chain, which captures on the
  falling edge of the B tree while the port budget counts from the core
  tree's mean. It stands in signoff/pending.
* The capture check (scan_mode 1, scan_en 0) on this layout misses hold by
  1.134 ns at the slow corner and 0.512 ns at the fast one on the ring-to-core
  crossings (scripts/capture_timing.tcl), because the flow repaired hold only
  in the three sign-off modes.
