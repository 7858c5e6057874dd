r07: hold repair in the capture check, and a grid trial
=======================================================

The capture check of the second review (scan_mode 1, scan_en 0, every
ring-to-core crossing timed for hold on clk_scan) failed on the layout of r05,
as the review predicted:

=======  ===========  ===========
Corner   r05 hold     r07 hold
=======  ===========  ===========
slow     -1.134       +0.479
typical  -0.738       +0.299
fast     -0.512       +0.200
=======  ===========  ===========

The worst endpoints were the first stages of the request and acknowledge
synchronizers in u_ring_core and the held write address and data, with the
A-side enable chain of the glitch-free mux next (-0.77 ns). The repair stages
after the tree, after global routing and after detailed routing now read the
capture check for hold, with its setup cut so that setup repair stays on the
sign-off modes. 54 delay cells went onto the 18 failing endpoints. Capture
setup at the slow corner shows only the pending rst_core_n recovery miss.

Final timing of the flow at commit ab94332 (worst setup / worst hold, ns):

==========  ===============  ===============  ===============
Mode        slow             typical          fast
==========  ===============  ===============  ===============
func_a      +0.556 / +0.478  +1.920 / +0.299  +2.728 / +0.200
func_b      +1.220 / +0.478  +2.465 / +0.299  +3.047 / +0.200
scan_shift  -0.785 / +0.478  +0.149 / +0.299  +0.669 / +0.200
==========  ===============  ===============  ===============

func_a moved from +0.649 to +0.556 because repair took a different course.
The new worst path runs from ext_ready to the output skid buffer's level
through one buffer driving about 1.2 mm of wire. make check-clocks,
check-route (with the pending items) and check-capture pass.

A trial with the TopMetal1 pitch halved to 37.8 um (build only, not kept)
raised the IR drop from 5.47% to 6.07% on VDD and left VSS at 5.08%, so the
length of Metal1 rail between TopMetal1 feeds is not what sets the drop. The
drop grows from west to east in bands across the engine field. The cause is
not found yet, and the item stays in signoff/pending.
