r02: first placement on the designed floorplan
==============================================

The netlist of r01 was floorplanned (die 3010.56 x 2007.18 um, 6.043 mm2,
aspect 1.4999), the registers swapped to scan flops, the grid built, placed,
stitched into eight chains of 1,032 to 1,033 registers with 5 lockup latches,
and timed in each mode.

================  ============  ==========  ==========  ==========
Mode              Setup WNS     Setup TNS   Hold WNS    Hold TNS
================  ============  ==========  ==========  ==========
func_a            -3.086        -95.1       -0.560      -53.3
func_b            -1.718        -24.9       -0.560      -53.3
scan_shift        met           0.0         -0.560      -53.3
================  ============  ==========  ==========  ==========

Utilization was 62.04% at the floorplan and 63.13% after placement.

All 93 failing func_a endpoints were bits of the working Poisson tables::

    Startpoint: u_input.fill_state[0]
    Endpoint:   g_lane[1].u_branch.table_offset[127]

The load strobe was decoded from the fill bank's state in siso_core_regs and
reached 512 table registers spread over the whole engine field in one cycle.
The hold misses are all at SRAM inputs (A_DIN, A_ADDR), which is expected
before hold repair. Their delay cells are already counted in the area.

Fix: a register per lane for the load strobe (r03).
