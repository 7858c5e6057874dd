Cuprite-SISO plan
=================

Cuprite-SISO is the inner soft-in soft-out demapper of an SCPPM decoder for the
CCSDS optical downlink. A codeword of 15,120 bits is carried by 3,780 16-ary PPM
symbols through an accumulator. Once per decoding iteration the block makes a
max-log forward-backward pass over the 2-state accumulate-PPM trellis, takes a
priori bit LLRs from the outer decoder and returns extrinsic bit LLRs. A
decision-directed slot-timing loop sends a phase correction back to the front
end.

The block is one flat level, ``cuprite_siso``, in IHP SG13G2. It is signed off
at 111 MHz at the slow corner (1.08 V, 125 C) with about 105,000 cells and 12
single-port SRAMs. Ports, registers, stream order and the arithmetic are
specified in ``doc/interface.rst``. This document covers the architecture, the
clocks, the floorplan and the budgets behind them.

Decoding schedule
-----------------

A codeword is stored as four segments of 945 symbols. Symbol ``i`` sits in
segment ``i / 945`` at address ``i mod 945``, both in the count buffers of its
bank and in the metric buffers. The sizing parameter ``ENGINES`` (2 to 4,
planned 4) sets the number of recursion engines. Engine ``e`` owns the
contiguous span of ``S = 3780 / ENGINES`` symbols that starts at ``e * S``.

.. list-table::
   :header-rows: 1

   * - ENGINES
     - Span S
     - Segments read by one engine
     - Cycles per iteration (no stalls)
   * - 4
     - 945
     - one
     - at most 2,000
   * - 3
     - 1,260
     - two, crossing a segment edge
     - about 2,560
   * - 2
     - 1,890
     - two
     - about 3,800

The 12 SRAMs stay at every value of ``ENGINES``. At step ``t`` every engine
reads symbol ``e * S + t`` (forward) or ``e * S + S - 1 - t`` (backward). Two
engines therefore never read one segment in the same cycle. For 3 engines,
engine 0 reads segment 1 in steps 945 to 1,259 and engine 1 reads it in steps 0
to 629.

Each iteration runs in two passes:

* The forward pass reads one count word per engine per cycle in ascending order,
  forms the branch metrics and writes the forward difference metric and the
  four a priori LLRs of the symbol to the metric buffer.
* The backward pass reads the count and metric buffers in descending order,
  runs the backward recursion and sends four extrinsic LLRs per engine per
  cycle to the output stage.

One iteration is ``2 * S`` cycles plus pipeline fill and turnaround. For 4
engines that leaves 110 cycles of overhead inside the 2,000-cycle limit. The
product of iteration cycles and engine count must stay at or under 8,000.

The first iteration of a codeword runs with a priori LLRs of zero, made inside
the block, and takes no a priori word. Every later iteration consumes one a
priori pass of ``S`` words in its forward pass. Every backward pass sends an
extrinsic pass of ``S`` words, and the last iteration's words carry
``ext_last``. The outer decoder answers every extrinsic pass that is not marked
last with one a priori pass, so with an iteration count of ``N`` there are
``N`` extrinsic passes and ``N - 1`` a priori passes per codeword.

At span edges each engine starts its forward recursion from the metric that its
western neighbour ended with in the previous iteration, and its backward
recursion from its eastern neighbour's. Engine 0 always starts in state 0, the
last engine always ends with equal backward metrics, and in iteration 1 every
other edge starts from equal metrics. Because the edge metrics come from the
previous iteration and the edges move with ``ENGINES``, the extrinsics of
different engine counts differ near the edges. The decisions and the timing
correction agree on clean codewords.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Slot-count input stage
     - ``siso_input``
     - clk_core
     - Accepts one 64-bit symbol per cycle, writes the fill bank, keeps the
       state of both banks
   * - Branch-metric stage
     - ``siso_branch``
     - gated clk_core
     - One per lane, with its own working copy of the slot LLR table. Forms
       16 slot LLRs, 16 a priori subset sums and 32 branch metrics
   * - Recursion engine
     - ``siso_engine``
     - gated clk_core
     - Max trees for the four G values, forward and backward recursions,
       extrinsic max trees, symbol decision
   * - A priori input
     - ``siso_apr``
     - clk_core
     - East port, pass alignment, word buffer ahead of the lanes
   * - Extrinsic output stage
     - ``siso_output``
     - clk_core
     - Collects 96 bits per cycle, skid buffer, east handshake
   * - Slot-timing detector
     - ``siso_timing``
     - clk_core
     - Early-late error, PI loop filter, west correction port
   * - Core registers
     - ``siso_core_regs``
     - clk_core
     - Shadow and working copies, COMMIT, MODE, PORTS, the quiesced switch
   * - Register ring node
     - ``siso_ring``, ``siso_ring_core``
     - clk_ring, clk_core
     - 8-bit message ring, write queue, the two handshakes to the core
   * - Clock and reset unit
     - ``siso_clocks``
     - clk_a, clk_b, clk_scan
     - Test muxes, glitch-free mux, reset synchronizers

SRAMs, clock gates, clock muxes and synchronizers sit behind wrappers of their
own. The gates and muxes instantiate kit cells, so synthesis keeps them.

The forward difference-metric update is the one-cycle loop of the design. The
two thresholds and four candidates are computed one stage earlier, so the
loop is two compares of the metric against the thresholds in parallel with one
add and one subtract, then a 4:1 select and a 12-bit saturation. The backward
recursion uses the transposed terms. The G values come from 8-input max trees
pipelined ahead of the loop. Each engine fans 16 slot LLRs into 32 branch sums,
which are registered before the max trees.

A stall holds a whole lane in one cycle. A single registered run term drives
every engine clock gate, the decode bank's SRAM gates and the SRAM read enables,
so count words, metric words and the pipeline stay aligned. The lanes run in
lockstep. ``apr_valid`` gaps stall the forward pass, and ``ext_ready`` gaps or a
full skid buffer stall the backward pass. The run term stays up through the
pipeline drain, so the last metric writes and extrinsic words leave before the
gates close. ``ext_ready`` and ``apr_valid`` reach the run term through
registers, and the skid buffers are sized for that latency.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Word
     - Size (um)
   * - Count buffers, banks 0 and 1, segments 0 to 3
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 8
     - 16 slot counts of 4 bits
     - 784.48 x 336.46
   * - Metric buffers, one per segment
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 4
     - 12-bit forward difference, four 5-bit a priori LLRs
     - 416.64 x 336.46

Macro area is 8 x 263,946 + 4 x 140,183 um2 = 2.672 mm2. A_BM is tied to all ones,
every BIST input is tied inactive and A_DLY is tied to 1. All pins of both
macros lie on the bottom edge, in Metal2. At ``ENGINES = 4`` each engine has
one metric buffer. At 2 or 3 engines an engine writes the metric buffer
of whichever segment its symbol sits in.

Read margin
~~~~~~~~~~~

The SRAM read path binds at the slow corner. The figures below come from the
slow Liberty of the two macros and of the standard cells.

.. list-table::
   :header-rows: 1

   * - Item
     - Condition
     - ns
   * - A_CLK to A_DOUT, 1024x64, whole table
     - clock slew 0.008 to 0.595 ns, load 0.8 to 64 fF
     - 7.165 to 7.580
   * - A_CLK to A_DOUT, 1024x32, whole table
     - as above
     - 7.138 to 7.551
   * - A_CLK to A_DOUT, 1024x64, at the planned point
     - clock slew 0.15 ns, load 5 fF
     - 7.341
   * - Capture register setup (sg13g2_sdfrbpq_1, D)
     - data slew 0.10 ns, clock slew 0.10 ns
     - 0.342
   * - Capture register setup at the planned point
     - data slew 0.07 ns, clock slew 0.15 ns
     - 0.315

At the worst table entry, with the 5% late derate on the SRAM and the func_a
setup uncertainty, the margin is

  9.009 - 0.27 - 7.580 x 1.05 - 0.342 = 0.44 ns.

Every A_DOUT bit is therefore captured in a register with no logic in front of
it, placed at the pin, so the pin sees about 5 fF. The SRAM clock slew is held
under 0.15 ns. The SRAM and its capture registers share the tree down to the
last two stages, and 5% each way on those unshared 0.4 ns costs 0.04 ns. The
margin is then

  9.009 - 0.27 - 7.341 x 1.05 - 0.315 - 0.04 = 0.68 ns (func_a),

  10.417 - 0.31 - 7.341 x 1.05 - 0.315 - 0.04 = 2.04 ns (func_b).

Bank and segment selection happens one stage after the capture. The tree makes
each capture register's clock lag its SRAM's by about 0.2 ns. That lag is a
target of the tree, not part of the margin above, and the stage after the
capture gives it back out of a nearly empty cycle.

Hold margin
~~~~~~~~~~~

Hold into the SRAM inputs also binds at the slow corner, where the macros' hold
times are largest. The delay is sized at clock slew 0.15 ns and data slew
0.05 ns. The launching register's clock to Q is 0.36 ns at the slow corner
(sg13g2_sdfrbpq_1, 5 fF), or 0.34 ns with the 5% early derate.

.. list-table::
   :header-rows: 1

   * - Pin
     - Hold, table range (ns)
     - Hold at the point (ns)
     - Delay to add (ns)
     - Pins
   * - A_DIN, 1024x64
     - 0.41 to 1.22
     - 1.05
     - 0.76
     - 512
   * - A_DIN, 1024x32
     - 0.33 to 1.08
     - 0.91
     - 0.62
     - 128
   * - A_ADDR, both
     - 0.17 to 1.38
     - 0.94
     - 0.65
     - 120
   * - A_MEN, A_WEN, A_REN, both
     - up to 0.94
     - 0.47
     - 0.18
     - 36

The delay to add is the hold plus the 0.05 ns hold uncertainty less the derated
clock to Q. About 760 data and address pins need 0.6 to 0.8 ns each, which is
one sg13g2_dlygate4sd3_1 (0.61 ns) and, for A_DIN of the count buffers, one
sg13g2_dlygate4sd1_1 (0.24 ns) more. At the fast corner the A_DIN hold is
0.40 ns, the clock to Q 0.14 ns and the two delay cells 0.37 ns, so the slow
sizing also holds there. The delay cells, about 1,300 of them at 15 to 16 um2,
are counted in the area budget.

Setup at these pins does not bind. The Liberty setup of A_DIN is negative
(-0.22 to -1.10 ns), that of A_ADDR is at most -0.07 ns, and that of the enables
at most 0.97 ns, so a write or address path keeps more than 6 ns after its
delay cells.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Loads
   * - clk_a
     - pad, south
     - 9.009
     - A side of the glitch-free mux
   * - clk_b
     - pad, south
     - 10.417
     - B side of the glitch-free mux
   * - clk_core
     - glitch-free mux output
     - that of the selected clock
     - every core register and all 12 SRAMs
   * - clk_ring
     - pad, south
     - 40
     - ring node
   * - clk_scan
     - pad, south
     - 20
     - every register in scan_shift

clk_a, clk_b and clk_ring are asynchronous to one another. Each passes a test
mux (sg13g2_mux2_2) at the root that selects clk_scan when ``scan_mode`` is
high.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Core clock
     - Hold / setup uncertainty (ns)
   * - func_a
     - scan_mode 0, scan_en 0, B-side gate output 0
     - clk_a
     - 0.05 / 0.27
   * - func_b
     - scan_mode 0, scan_en 0, A-side gate output 0
     - clk_b
     - 0.05 / 0.31
   * - scan_shift
     - scan_mode 1, scan_en 1, B-side gate output 0
     - clk_scan
     - 0.05 / 0.31

The scan_shift uncertainty takes the larger functional figure because the
specification gives none for it. The case analysis on the B-side gate output in
scan_shift is needed because a constant on the gate's enable stops at its latch
and would leave every core register with two clock arrivals. In scan_shift each
test-mux output carries a generated clock of its own, so the ring tree and the
core tree each have their own mean arrival for the port-register check.

Crossings are bounded with ``set_max_delay -ignore_clock_latency`` and a hold
false path, never with clock groups or full false paths.

Glitch-free mux
~~~~~~~~~~~~~~~

Each side is gated by a latch-based clock gate (sg13g2_lgcp_1), and the two
gated clocks are ORed (sg13g2_or2_1) into clk_core. Each side's enable passes
two flops on the falling edge of its own clock. The A enable is set from a
select of A and the B enable being low, and the B enable likewise, so one side
opens only after the other has closed in its own domain. The select register and
both enable chains are in the ``rst_core_n`` domain. A reset clears both
enables and stops clk_core without a narrow pulse, and clk_a starts it again
after release. The mux takes a new select only when no switch is in progress.
In scan_mode the A enable is forced on and the B enable off at the gate inputs,
so clk_scan reaches clk_core through the A-side test mux and no extra mux sits
in the functional path.

No pulse at clk_core may be narrower than half a clk_a period (4.5045 ns). This
is judged in a zero-delay simulation, where every legitimate pulse is a whole
phase. Duty-cycle distortion at the slow corner (up to about 0.08 ns) is left to
the pulse-width check of static timing.

Quiesced switch
~~~~~~~~~~~~~~~

A mode switch follows the pattern of the clock gear change in "Design of
Low-Power Media Bus" (section on the clock gear), where a control message
selects the rate. A ring write to MODE with a new
value closes the ports, the core drains what is in flight and reports idle, and
only then is the select applied. The ports stay closed after the switch until a
ring write to PORTS opens them. Decoding resumes where it stopped, at the new
rate. The steps, and what the neighbours must do, are in ``doc/interface.rst``.

Resets
------

``rst_core_n`` asserts asynchronously in the core and in the glitch-free mux
and is released through two-stage synchronizers in clk_a, clk_b and clk_core.
``rst_ring_n`` asserts asynchronously in the ring node and is released on
clk_ring. In scan_mode each of these synchronized resets is replaced by its
port.

Neither reset acts asynchronously in the other domain. Each end of the ring
handshakes takes the other side's reset as a level through a two-stage
synchronizer in its own clock and is cleared by it on clock edges:

* In clk_ring the copy of ``rst_core_n`` makes the node answer retry, read
  STATUS as 0x0003 and APPLIED as 0, and flush its queue and its end of both
  handshakes. It has no reset of its own, so after a ring reset the node knows
  at once whether the core is in reset.
* In clk_core the copy of ``rst_ring_n`` clears the core end of both
  handshakes, the write strobe included, and never touches a core register.
  It is cleared by the core reset. The core's request synchronizer is two
  stages longer than that copy, so a toggle left by a ring reset is always
  cleared before it can emerge.

The node's synchronizers are only as long as its copy of ``rst_core_n``,
because the status snapshot must stay within the age that the interface
specification gives. What keeps the node's end in order is the reset of the
core end's two toggles (write acknowledge and status request). They take
``rst_core_n`` only as the node sees it: the clk_ring copy, taken into
clk_core by a reset synchronizer that asserts at once and releases on
clk_core edges. clk_core has stopped by the time the copy asserts. A core
reset therefore moves the toggles just after the clk_ring edge at which the
node's copy asserts, and the node clears its queue, its end of both
handshakes and their synchronizers at its next edge, before any stage can
take the change, whichever order the synchronizers resolve in. The rest of
the core end is reset at once, and the toggles are released only after
clk_core runs again, before the node can send a request.

No register or output takes as data a register or reset net that the other
domain's reset clears asynchronously, outside a synchronizer's first stage, so
a reset of one side landing anywhere in the other side's clock cycle cannot
leave a core register, APPLIED or a ring response half-written. The crossing
address and data registers and the status snapshot carry no reset. The two
copies are ordinary registers in scan_mode, and there the toggles of the core
end take the ``rst_core_n`` port like every other reset.

Each reset's minimum length is set by clk_ring, the slowest clock that it must
clear, and is given with what each reset does in the interface specification,
section Resets.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - Ring write queue
     - clk_core registers
     - Toggle request synchronized into clk_core, address and data held until
       the acknowledge returns
   * - clk_core status and applied count
     - ring mirror
     - The same handshake in the other direction
   * - Core select
     - clk_a, clk_b
     - Two-stage falling-edge synchronizers inside the glitch-free mux
   * - A enable, B enable
     - the other side, and clk_core
     - Two-stage synchronizers
   * - rst_core_n, rst_ring_n
     - their own domains
     - Reset synchronizers
   * - rst_core_n, rst_ring_n
     - the other end of the ring handshakes
     - Two-stage synchronizers, taken as a clear on clock edges
   * - clk_ring copy of rst_core_n
     - the core end's two toggles
     - Reset synchronizer in clk_core, asserted at once while clk_core is
       stopped

A core write takes two clk_core and two clk_ring cycles, and longer while
clk_core is switching or stopped. The ring cannot be held back, so the node
keeps a four-entry queue of core writes, counting the crossing register.

Floorplan
---------

Utilization is standard cells and macros over the core area, taken at global
placement of the scan netlist with the SRAM hold delay cells counted. The final
figure after the tree and repair is reported beside it and will be about 4
points higher.

Area budget
~~~~~~~~~~~

Standard cells at placement are budgeted at 1.55 mm2, from about 10,000 scan
registers at 64 um2 and 95,000 other cells at about 10 um2. With the SRAMs that
is 4.222 mm2, and at 62% the core needs 6.81 mm2. At 1.5:1 that is a core of
3,196 x 2,131 um. The plan takes a die of 3,200 x 2,150 um (6.88 mm2, aspect 1.488)
with the core inset by about 10 um, so the core is 3,180 x 2,130 um (6.773 mm2) and
utilization is 62.3%.

The 7 mm2 outline allows a die of 3,240 x 2,160 um at 1.5:1. Its core of
6.892 mm2 at 62% holds 1.60 mm2 of standard cells, only 3% above the budget.
The budget holds only with about one register in ten cells, so registers are
counted at the first synthesis. If 62% then needs a die over 7 mm2, registers
are cut first (capture and bank-select stages, depth of the max trees), and the
outline is fixed from the scan netlist once it fits.

The outline was fixed at RTL freeze from the scan netlist. It needs 997,045 um2
of standard cells counted at their scan twins' size, 12,998 um2 for one hold
delay cell on each of the 796 SRAM inputs that logic drives, and 2,672,300 um2
of SRAMs, 3,682,343 um2 in all. At 62% that asks for a core of 5.939 mm2. With
the core inset by 10.08 um (21 sites) at the sides and 11.34 um (3 rows) at the
top and bottom, a 1.5:1 die then has a core of 6,230 sites by 525 rows.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (mm2)
   * - Core
     - 2,990.40
     - 1,984.50
     - 5.934
   * - Die
     - 3,010.56
     - 2,007.18
     - 6.043

The die's aspect is 1.4999 and utilization at placement 62.05%. The flow's
settings hold these two die dimensions, and the floorplan stage stops if a
netlist fills the frozen core outside 62% +- 2%, so an ECO can't move the
outline.

Macro placement
~~~~~~~~~~~~~~~

No two macros abut. The kit's SRAM brings Metal3 word lines and Metal1 and
Metal2 shapes to within 0.06 um of its edges, so every macro keeps at least
20 um to its neighbours, and the floorplan check fails on any closer pair. The
gap is 20.16 um, the first multiple of both track pitches (0.42 and 0.48 um) above
20 um. The gaps stay free of cells, which would have no pin access there.

The eight count buffers form a west block two macros wide, flush with the north
and west core edges, one row per segment. Rows 0 and 1 face a shared channel A
with their pins and rows 2 and 3 a channel B, so each pin edge has its capture
registers beside it. Channel A feeds engines 0 and 1, channel B engines 2 and 3.

Each channel serves four macros with 256 capture registers, 128 bank-select
registers and muxes and about 560 hold delay cells, about 0.035 mm2. They sit in
a 30 um strip along each pin edge, 0.095 mm2 for the two strips of a channel,
which they fill to 37% and leave room for repair. The middle 90 um of the
channel is kept free of cells for the wires. About 230 signals run along a
channel, to the engines and from the input stage. The middle lane gives 214
tracks on each of the two horizontal layers (Metal3 and Metal5, 0.42 um pitch),
so they take about half of it. A channel is therefore 30 + 90 + 30 = 150 um.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - um
   * - Count-buffer block width
     - 2 x 784.48 + 20.16
     - 1,589.12
   * - Count-buffer block height
     - 4 x 336.46 + 2 x 150 + 20.16
     - 1,666.00
   * - Space under the block
     - 2,130 - 1,666.00
     - 464.00
   * - Clock corridor
     -
     - 120
   * - Engine field width
     - 3,180 - 1,589.12 - 120
     - 1,470.88
   * - Space between metric buffers in a row
     - 1,470.88 / 2 - 416.64
     - 318.80
   * - Farthest sink from the clock pins
     - 1,531 + 2,130 (Manhattan)
     - about 3,660

Macro origins below are in core coordinates, lower left at (0, 0), for the
planned core. The floorplan script sizes the core from the synthesized area and
places the macros by the same rules, so its coordinates follow the core. R0 puts
the pins on the south face and MX on the north face. Each metric buffer is
centred in its half of the engine field.

.. list-table::
   :header-rows: 1

   * - Macro
     - x
     - y
     - Orientation
   * - Count buffer, bank 0 / bank 1, segment 0
     - 0 / 804.64
     - 1,793.54
     - R0
   * - Count buffer, bank 0 / bank 1, segment 1
     - 0 / 804.64
     - 1,307.08
     - MX
   * - Count buffer, bank 0 / bank 1, segment 2
     - 0 / 804.64
     - 950.46
     - R0
   * - Count buffer, bank 0 / bank 1, segment 3
     - 0 / 804.64
     - 464.00
     - MX
   * - Metric buffer 0 / 1
     - 1,868.52 / 2,603.96
     - 1,793.54
     - R0
   * - Metric buffer 2 / 3
     - 1,868.52 / 2,603.96
     - 0
     - MX

::

              north
       +-------------------------+-----+---------------------------------+
       | [CB b0 s0]  [CB b1 s0]  |     | [MB0]                    [MB1]  |
       |   channel A, 150 um     -->       engine 0      engine 1        |
       | [CB b0 s1]  [CB b1 s1]  |     |                                 |
       |   20 um                 |     |                                 |
       | [CB b0 s2]  [CB b1 s2]  |     |                        output   | east
       |   channel B, 150 um     -->       engine 2      engine 3        | apr_
       | [CB b0 s3]  [CB b1 s3]  |     |                                 | ext_
  west | input stage, detector,  |clock|                                 |
  cnt_ | ring node               |root | [MB2]                    [MB3]  |
  tc_  +-------------------------+-----+---------------------------------+
          ring_, rst_, scan_     clk_*          south

The metric buffers sit on the north and south core edges of the engine field
with their pins towards their engine. Engines get placement regions next to
their metric buffer and their channel's mouth, and soft blockages keep other
logic out of the middle of the channels. A region admits only the cells of its
group, so cells that the flow adds later join the group whose cells they serve:
the tie cells of a metric buffer's test pins in the placement stage, and each
clock leaf buffer whose sinks lie in a region in the clock-tree stage. Up to
r17 neither did, and 448 tie cells stood up to 600 um from their pins and the
engines' leaf buffers outside the engine field. The input stage, the timing detector
and the ring node sit under the count-buffer block. The clock root sits at the
south edge in the 120 um corridor east of the block, which stays free of
macros.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Placement
   * - West
     - ``cnt_``, ``tc_``
     - 80
     - lower 460 um, beside the input stage and detector
   * - East
     - ``apr_``, ``ext_``
     - 183
     - spread over the edge, about 11 um apart
   * - South
     - ``ring_``, ``rst_``, ``scan_``
     - 38
     - under the ring node, west of the corridor
   * - South
     - clk_a, clk_b, clk_ring, clk_scan
     - 4
     - at the corridor, clk_a and clk_b side by side

Power grid
~~~~~~~~~~

The grid uses Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps, which are the block's power pins. Macro grids cross the SRAMs' vertical
Metal4 supply pins with Metal5 straps. TopMetal2 is left to the top. Signal
routing uses Metal1 to Metal5, and only Metal5 over the SRAMs.

Static IR drop must stay at or under 3% of the 1.2 V supply that sign-off's
analysis takes (36 mV) on each rail, measured from the block's feed points.
Sign-off computes it from a source at each crossing of a block TopMetal1 strap
with the top's TopMetal2 straps, which run every 100 um
(``doc/integration.rst``). The block's grid is designed for 2.4% (28.8 mV),
keeping the rest of the block's 3% for later ECOs. The drop in the top's grid
above the feed points is budgeted by the top against the chip's own allowance
and is not part of the block's figure. The SRAMs draw their current through
the macro grids (Metal4 pins, Metal5 straps, TopMetal1), which the table below
leaves out; sign-off's figure includes them (0.41% in r13).

Every rail is fed through a via stack at each TopMetal1 strap of its net, so no
point of a rail is more than 37.8 um from a stack. The stack runs from Metal1 to
TopMetal1 with five cuts on each of Via1 to Via4 (20 ohm a cut) and two on
TopVia1 (4 ohm a cut), 18 ohm in all. Where a Metal5 strap lies on a rail of its
net, the stack stops at Metal5, which is strapped to TopMetal1. The Metal5 strap's
offset in the grid script places its centre line, so it is a whole number of rows.

The grid is sized at the densest 75.6 um tile of the placed design, 0.147 W/mm2
or 0.123 A/mm2, about six times the mean of the standard-cell area. A rail of
one net serves a band of 7.56 um, so it carries 0.93 uA per um.

.. list-table::
   :header-rows: 1

   * - Element
     - Model
     - Drop (mV)
   * - Metal1 rail, 0.44 um at 0.135 ohm/sq
     - 0.307 ohm/um, load spread over 75.6 um, fed at both ends
     - 0.20
   * - Via stack, 18 ohm
     - 70 uA, the current of 75.6 um of rail
     - 1.27
   * - TopMetal1 strap, 2.2 um at 0.021 ohm/sq
     - 9.5 mohm/um, a 75.6 um column over 100 um between feeds
     - 0.11
   * - Total
     -
     - 1.6 (0.13%)

The budget holds with a factor of 18 to spare, so the grid is set by its
connections, not by its widths. A rail that loses its stacks is fed only along
Metal1, and its drop grows with the square of the unfed length. A rail of
1,400 um fed only at its ends drops 0.93 uA/um x 0.307 ohm/um x (1,400 um)^2 / 8,
or 70 mV. This is what the first two sign-off runs showed, because the Metal5
straps were offset by half their width and every rail under one lost all its
stacks (runs/r09-ir-drop.rst).

Insertion-delay budget
----------------------

Insertion delay is at most 3.0 ns to every register and SRAM clock pin in
func_a and func_b at every corner. The two modes agree within 0.2 ns and skew
is at most 0.6 ns. The clock pins sit near the south centre, so the farthest
sink is about 3.7 mm of wire away. The slow corner is budgeted as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Stages
     - ns
   * - Root: test mux, side gate, OR
     - 3
     - 0.7
   * - Trunk from the pins to the die centre (Metal4 and Metal5, double width
       and spacing)
     -
     - 0.5
   * - Gated branch: two arm buffers, one clock gate, three buffer levels
     - 6
     - 1.5
   * - Reserve
     -
     - 0.3
   * - Total
     -
     - 3.0

The cell delays come from the slow standard-cell Liberty at the stated input
slew and load.

.. list-table::
   :header-rows: 1

   * - Cell
     - Input slew (ns), load (fF)
     - Rise / fall (ns)
   * - sg13g2_mux2_2, A1 to X
     - 0.10, 20
     - 0.233 / 0.272
   * - sg13g2_lgcp_1, CLK to GCLK
     - 0.10, 10
     - 0.193 / 0.170
   * - sg13g2_or2_1, A to X
     - 0.09, 20
     - 0.213 / 0.261
   * - sg13g2_buf_16, A to X
     - 0.10, 150
     - 0.175 / 0.178
   * - sg13g2_slgcp_1, CLK to GCLK
     - 0.15, 50
     - 0.394 / 0.348
   * - sg13g2_slgcp_1, CLK to GCLK
     - 0.15, 80
     - 0.524 / 0.459
   * - sg13g2_buf_8, A to X
     - 0.10, 64
     - 0.168 / 0.172

The root's rising edge takes 0.64 ns, leaving 0.06 ns for its short wires. Two
arm stages on sg13g2_buf_16 with their wire take 0.5 ns, the gate 0.4 ns and
three sg13g2_buf_8 levels 0.6 ns. The clock gate with test enable exists only in
size 1, so each engine and each bank has several gates placed near the leaves,
each driving one buffer or under 50 fF. At 80 fF a gate alone would take
0.52 ns. The kit's fanout limit of 8 applies to the tree too, and six stages at
fanout 8 reach far more than the 10,000 registers. A and B share the whole tree
below the OR, so the A/B difference is set by the two root branches, which are
placed as mirror images.

Clock tree as built
~~~~~~~~~~~~~~~~~~~

The tree is built in the clock-tree stage from the placed design. Each clock
gate drives its branch through a buf_8 placed beside it, leaf clusters span at
most 40 um, and the builder's skew bound is 0.10 ns. Each leaf buffer then moves
to the middle of its sinks and joins the region there, and the tree is balanced
again: the builder had left the leaf buffers of the engines' registers outside
the engine regions, about 300 um from their sinks on median and over 600 um
for some (layouts up to r17). It does the same with the buffers above the
leaves, which stood along the field's edges, 300 of them more than 100 um
and some 1,200 um from their loads (layouts up to r18). Each of those whose
loads all lie in one region now follows them in the same way, the deepest
first, which cut the clock nets' half-perimeter length from 288 to 210 mm
(r24). Buffers whose loads span regions or lie outside them stay where the
builder put them: moving every buffer of the tree to the middle of its loads
was tried on the r18 placement and raised the mean register arrival by 0.5 ns
at global route. Every clock buffer whose loads see more than 0.15 ns of slew
at the slow corner is sized up. Leaves more than 0.12 ns ahead of the mean get
one more buffer, except those of the clock unit. SRAM capture registers are clocked with their SRAM, because the read path
keeps 0.75 ns of slack at the slow corner without a lag.

The builder spends skew on setup, and up to r13 the path that it spent it on
was the core reset's release. Placement buffers that net for slew alone, which
leaves some 1,200 buffers in long chains and about 7 ns from the synchronizer
to the farthest register. Its recovery check (+0.10 ns at the slow corner)
kept the clock unit's registers early, and with them the floor of the skew. A
tree built without regard to timing (a trial) brought the skew to 0.63 ns but
missed that recovery check by 1.1 ns.

The ECO stage on the routed layout therefore does three things to the clocks
and the reset before it repairs timing:

* The core reset's chains are replaced by a tree of 182 buffers in three
  levels on the layout of r34, each buffer at the middle of a group of eight loads. The recovery
  slack grows to about 5.3 ns, so no register needs an early clock for it.
* The buf_16 that the builder puts at clk_a and clk_b, whose only load is the
  test mux beside the pin, is taken out. Every clock pin of the mode comes
  about 0.1 ns earlier.
* Along the latest register's clock path, a buffer that drives a long wire is
  sized up where that makes the latest arrival earlier (three on the r16
  layout, twelve on that of r18, four on that of r24, seven on that of r31,
  three on that of r34), and every register clock pin more than 0.55 ns of
  mean latency ahead of the latest gets one or two buf_2 of its own (none on
  the layouts of r18, r24, r31 and r34).

The reset tree's top level hangs on one more buf_16 beside the scan bypass
mux, whose limit of 300 fF the wires across the die exceed (347 fF on the
first build of the r18 layout).

The figures per mode and corner, for registers and SRAMs apart, stand in the
run record Insertion delay per mode. On the layout of r34, built with the
or2_1 at the mux and the core end's toggles reset as the ring node sees the
core reset, the largest insertion delay is 2.758 ns (func_a, slow corner) and
the skew 0.496 ns, modes A and B agree within 0.006 ns, and the margin to the
cap is 242 ps. On the layout of r31 (commit e8c9794) the figures were
2.659 ns, 0.385 ns and 0.035 ns, and on the layout of r24 the
figures were 2.882 ns (func_b), 0.504 ns and 0.029 ns. On the layout of r18, with the buffers
above the leaves still outside the engine regions, the figures were 2.975 ns,
0.543 ns and 0.021 ns, and on that of r16, whose leaf buffers stood outside
the regions too, 2.878 ns, 0.563 ns and 0.010 ns. The moved leaves (r18)
shortened the leaf wires and took the clock slew from 118 ps to 75 ps at
typical, but left the stages above them to drive the long wires back into the
field, and the margin to the cap fell to 25 ps. With those stages in the
regions too (r24), the mean register arrival is 0.08 ns and the latest
0.1 ns earlier than on r18, the clock slew at typical is 68 ps, and the
margin to the cap is 118 ps.

The spread before the ECO comes from three groups of sinks:

* Early: ungated registers near the root and along the south and west edges,
  in the input, timing, output and a priori stages and the register node, and
  the count buffers' SRAM clock pins, which sit one gate and one driver below
  short trunk arms.
* Late: registers behind the lane clock gates in the engine quarters, and the
  metric buffers' registers at the north and south edges. Their trunk arms run
  about 2 mm from the root at the south edge, and on those arms most of the
  resistance is in single-cut vias of 20 ohm (a 1.7 mm arm carries about 70 of
  them). Where a buf_4 or buf_8 drives such an arm alone, its stage takes up to
  0.54 ns.
* The test mux and lockup branches carry few sinks and sit near the root; they
  are not on the core clock's critical spread.

The project's skew figure (``make check-clocks``) is taken per clock and per
corner, in func_a and func_b, over every register and SRAM clock pin of
clk_core. Each pin's latency is the mean of its early and late arrival in a
session with one corner loaded and that corner's parasitics, so the 5% derates
cancel, and a register on a falling edge counts from half a period. Sign-off's
``clock_skew_ns`` is the largest spread over every mode (scan_shift too), every
corner and every clock of the arrival that its own audit records at each clock
pin. On the layout of r34 both read 0.496 ns at the slow corner (0.385 ns on
that of r31, 0.504 ns on that of r24, 0.543 ns on that of r18, 0.563 ns on that of r16 and 0.784 ns on that of r13), because the flow extracts the layout as sign-off does and the
widest spread lies on clk_core in func_a and func_b.

Port budgets
------------

Port delays count from the mean clock arrival at the port registers, and every
port has a register next to its pin. Readies take the budget of their
interface. The time left inside the block is the period less the outside delay
and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside delay func_a / func_b (ns)
     - Inside func_a / func_b (ns)
   * - ``cnt_`` in and out
     - 3.6 / 4.2
     - 5.14 / 5.91
   * - ``tc_`` out (45%)
     - 4.05 / 4.69
     - 4.68 / 5.42
   * - ``apr_``, ``ext_`` in and out (50%)
     - 4.50 / 5.21
     - 4.23 / 4.90
   * - ``ring_`` in and out
     - 16 / 16
     - 23.73 / 23.69
   * - ``scan_`` (40% of clk_scan)
     - 8 / 8
     - 11.73 / 11.69

In scan_shift every port takes 40% of the clk_scan period, 8 ns, which leaves
11.69 ns inside. Data from the east ports is pipelined towards the engines
rather than reaching them in the cycle it arrives. Every port register lies
within 300 ps of its own clock's mean arrival in every mode.

Scan
----

Every register is a scan register. Eight chains run through ``scan_in[7:0]``
and ``scan_out[7:0]``, stitched by location after the first global placement,
1,033 registers each. A chain stays within one clock tree, or crosses with
a lockup latch (sg13g2_dllrq_1), and no chain ends on a synchronizer's first
stage or leaves it for anything but its second. A register whose only load is
the next register's D pin, directly or through one gate (the clear gate of a
synchronizer stage), is stitched just ahead of it. ``scan_en`` gets a buffer tree. Clock gates take ``scan_en`` on their
test enable.

Scan capture (scan_mode 1, scan_en 0) clocks the ring tree and the core tree
from clk_scan, and the functional modes false-path the crossings between them.
The project therefore adds a capture check with scan_mode 1 and scan_en 0 in which every
crossing is timed for hold on clk_scan and repaired with delay cells.

The test program holds ``rst_core_n`` and ``rst_ring_n`` released for the whole
of shift, so scan_shift sets both to 1 by case analysis and they have no port
budget there. The program moves them only in capture cycles, from 3 to 5 ns
after a rising clk_scan edge at the pins. The capture check times their release
against that window for recovery and removal at every corner, including the
B-side enable stage of the glitch-free mux, which captures on the falling edge
of the B tree. A budget counted from the core tree's mean, as for the other core
inputs, would put the release 2.5 ns later and miss that stage by about 0.9 ns,
which is what the first two sign-off runs showed in scan_shift.

Level and sign-off
------------------

The design is one flat level, ``cuprite_siso``, because its size fits sign-off
on this machine in one level. Four engines, the top of the allowed range,
synthesize to about 58,300 cells, and the specification's ``cells`` limit of
117,000 is twice that. Nothing was added to reach the 105,000 estimate.

Sign-off covers function, equivalence, crossings, timing in the three modes at
the slow and fast corners, layout, power and DRC and LVS. The project's own
scripts measure what it does not:

* utilization at placement and the die's area and aspect (floorplan check)
* insertion delay per mode for registers and for SRAMs, the A/B difference,
  skew, and clock slew at every clock-tree pin
* the scan chains, by a shift simulation
* the timing-correction latency
* the switch-over pulses (no clk_core pulse under 4.5045 ns).

Status
------

RTL freeze is declared at commit 34fd125. The scan netlist of that RTL holds
8,264 scan registers and 997,045 um2 of standard cells, and with the 796 SRAM
hold cells (12,998 um2) and the 12 SRAMs (2,672,300 um2) it gives, at 62%
utilization and 1.5:1, a core of 2990.40 x 1984.50 um and a die of
3010.56 x 2007.18 um (6.043 mm2). That outline is fixed from here on. After
freeze an RTL change needs a reason from a report, a review or a failing test.
The RTL has changed once since, in the ring node and the core end of its
handshakes, so that neither reset acts asynchronously in the other domain
(section Resets, and the second review's case 3). The change keeps the register
count, and the layout was built again from it with the same outline.

Measured figures (cell counts, utilization, timing, insertion delay, IR drop)
are recorded in ``runs/``. Where this document quotes a delay or margin it is
derived from the Liberty data, not measured.
