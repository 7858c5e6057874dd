r03: table load strobe registered per lane
==========================================

A register beside each lane now takes the table load strobe, so the working
table loads one cycle after the bank swap. The first symbol of a codeword
reaches the branch stage at least three cycles after the swap, so the load is
still in time, and the model's cases decode bit-exactly as before.

================  ==========  ==========  ==========
Mode              r02 setup   r03 setup   r03 hold
================  ==========  ==========  ==========
func_a            -3.086      +0.250      -0.542
func_b            -1.718      +1.618      -0.542
scan_shift        met         +0.824      -0.543
scan_capture      met         +0.824      -0.542
================  ==========  ==========  ==========

Cells 58,313, registers 8,264. Die 6.043 mm2, utilization 62.06% at the
floorplan and 63.4% after detailed placement.

The func_a worst path is now the SRAM read into its capture register, as the
plan's read margin predicts (0.44 ns before the 0.2 ns capture lag that the
clock tree is to add). Clocks are still ideal, so the hold misses at the SRAM
inputs and the capture check between the ring and core trees are judged only
after the tree.
