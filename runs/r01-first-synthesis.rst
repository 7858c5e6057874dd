r01: first synthesis at full size
=================================

The whole RTL at commit 7b5e796 was synthesized with ENGINES = 4 at the slow
corner, with registers kept by name and the instantiated clock gates and
clock-unit cells kept.

==========================  ===========  ================================
Figure                      Value        Plan
==========================  ===========  ================================
Cells                       58,225       about 105,000
Registers                   8,260        about 10,000
Standard-cell area          876,340 um2  1.55 mm2 at placement
Area with the 12 SRAMs      3.549 mm2    4.22 mm2
==========================  ===========  ================================

Four engines are the top of the allowed range, so ENGINES stays at 4 and the
design is about 45% under the cell estimate. Nothing was added to reach the
estimate. At ENGINES = 3 and 2 the control-side trial synthesis gave 46,240 and
31,029 cells.

The area check of the plan (R8) passes with room: the scan netlist with the
SRAM hold cells counted gives 996,668 um2 of cells, so 62% utilization needs a
core of 5.93 mm2 and a die of 6.04 mm2, under the 7 mm2 outline. No registers
had to be cut.

The synthesis estimate with ideal clocks and fan-out wires was -1.05 ns. That
estimate is superseded by placed timing (r02).
