Cuprite-SISO interface
======================

Seen from its ports, Cuprite-SISO takes PPM slot counts from the front end on
the west edge, trades a priori and extrinsic bit LLRs with the outer decoder on
the east edge, and sends one slot-timing correction per codeword back to the
front end. It is programmed and observed over an 8-bit register ring on the
south edge. The block's parameter ``ENGINES`` (2 to 4, planned 4) sets the span
``S = 3780 / ENGINES`` that appears in the stream formats below.

Ports
-----

Every streaming port is synchronous to clk_core, which is clk_a in mode A and
clk_b in mode B. The budget is the outside delay allowed at the port, counted
from the mean clock arrival at the port registers. Every port has a register
next to its pin.

.. list-table::
   :header-rows: 1
   :widths: 14 5 5 9 45 22

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget
   * - clk_a
     - in
     - 1
     -
     - Core clock in mode A, 9.009 ns
     - driven by sg13g2_buf_8
   * - clk_b
     - in
     - 1
     -
     - Core clock in mode B, 10.417 ns, asynchronous to clk_a
     - driven by sg13g2_buf_8
   * - clk_ring
     - in
     - 1
     -
     - Ring clock, 40 ns, asynchronous to both
     - driven by sg13g2_buf_8
   * - clk_scan
     - in
     - 1
     -
     - Scan clock, 20 ns
     - driven by sg13g2_buf_8
   * - rst_core_n
     - in
     - 1
     - async
     - Core reset, active low
     - asynchronous
   * - rst_ring_n
     - in
     - 1
     - async
     - Ring reset, active low
     - asynchronous
   * - cnt_data
     - in
     - 64
     - clk_core
     - Slot counts of one PPM symbol
     - 3.6 ns (func_a), 4.2 ns (func_b)
   * - cnt_first
     - in
     - 1
     - clk_core
     - Marks symbol 0 of a codeword
     - as cnt_data
   * - cnt_valid
     - in
     - 1
     - clk_core
     - Count word offered
     - as cnt_data
   * - cnt_ready
     - out
     - 1
     - clk_core
     - Count word taken
     - as cnt_data
   * - tc_phase
     - out
     - 12
     - clk_core
     - Timing correction, signed
     - 45% of the period
   * - tc_valid
     - out
     - 1
     - clk_core
     - One-cycle strobe with tc_phase, no ready
     - 45% of the period
   * - apr_data
     - in
     - 80
     - clk_core
     - A priori LLRs of one step, all lanes
     - 50% of the period
   * - apr_first
     - in
     - 1
     - clk_core
     - Marks word 0 of an a priori pass
     - 50% of the period
   * - apr_valid
     - in
     - 1
     - clk_core
     - A priori word offered
     - 50% of the period
   * - apr_ready
     - out
     - 1
     - clk_core
     - A priori word taken
     - 50% of the period
   * - ext_data
     - out
     - 96
     - clk_core
     - Extrinsic LLRs of one step, all lanes
     - 50% of the period
   * - ext_first
     - out
     - 1
     - clk_core
     - Marks word 0 of an extrinsic pass
     - 50% of the period
   * - ext_last
     - out
     - 1
     - clk_core
     - High on every word of the last iteration's pass
     - 50% of the period
   * - ext_valid
     - out
     - 1
     - clk_core
     - Extrinsic word offered
     - 50% of the period
   * - ext_ready
     - in
     - 1
     - clk_core
     - Extrinsic word taken
     - 50% of the period
   * - ring_in
     - in
     - 8
     - clk_ring
     - Ring byte in
     - 16 ns
   * - ring_in_start
     - in
     - 1
     - clk_ring
     - Marks byte 0 of a message
     - 16 ns
   * - ring_out
     - out
     - 8
     - clk_ring
     - Ring byte out
     - 16 ns
   * - ring_out_start
     - out
     - 1
     - clk_ring
     - Marks byte 0 of a message
     - 16 ns
   * - scan_mode
     - in
     - 1
     - static
     - Test mode, selects clk_scan at the clock roots
     - 40% of clk_scan
   * - scan_en
     - in
     - 1
     - clk_scan
     - Shift enable
     - 40% of clk_scan
   * - scan_in
     - in
     - 8
     - clk_scan
     - Chain inputs
     - 40% of clk_scan
   * - scan_out
     - out
     - 8
     - clk_scan
     - Chain outputs, 0 in the RTL until the chains are stitched
     - 40% of clk_scan

Inputs are driven by sg13g2_buf_4 and outputs carry 20 fF. In scan_shift every
port has 40% of the clk_scan period. Hold is checked at every clocked port with
a minimum outside delay of 0.

A transfer happens on a rising clk_core edge at which valid and ready are both
high. Lanes ``e >= ENGINES`` carry zeros on ``ext_data`` and are ignored on
``apr_data``. ``cnt_ready``, ``apr_ready``, ``ext_valid`` and ``tc_valid`` are
low while the core is in reset, and stay low after it until the ports are
opened by a ring write to PORTS.

Data words
----------

.. list-table::
   :header-rows: 1

   * - Word
     - Field
     - Bits
     - Format
   * - cnt_data
     - photon count of slot ``q`` (0 to 15)
     - ``[4q+3:4q]``
     - unsigned, 0 to 15
   * - apr_data
     - lane ``e`` (0 to 3)
     - ``[20e+19:20e]``
     - four LLRs
   * -
     - a priori LLR of bit ``j`` (0 to 3) within a lane
     - ``[5j+4:5j]``
     - signed, -16 to 15
   * - ext_data
     - lane ``e`` (0 to 3)
     - ``[24e+23:24e]``
     - four LLRs
   * -
     - extrinsic LLR of bit ``j`` within a lane
     - ``[6j+5:6j]``
     - signed, -32 to 31
   * - tc_phase
     - timing correction
     - ``[11:0]``
     - signed, -2048 to 2047

A positive LLR favours the bit being 1. Bit ``j = 0`` is the first of the
symbol's four code bits in time.

Streams
-------

The count stream carries codewords of 3,780 symbols in ascending order, one
word per symbol, with ``cnt_first`` on symbol 0. The block takes a new codeword
whenever one of its two banks is free, so the front end sees ``cnt_ready`` low
while both banks are in use.

For each codeword the block runs iterations 1 to ``N``, where ``N`` is the
working iteration count (0 acts as 1). Iteration ``n`` stops the codeword when
``n >= N``. The streams on the east edge alternate as follows:

* Extrinsic pass 1, then a priori pass 2, extrinsic pass 2, and so on up to
  extrinsic pass ``N``, which carries ``ext_last`` on every word.
* Iteration 1 uses a priori LLRs of zero made inside the block and consumes no a
  priori word.
* The outer decoder returns one a priori pass for every extrinsic pass not
  marked last, and none for the last.

An extrinsic pass is ``S`` words. Word ``t`` carries, in lane ``e``, the
extrinsic LLRs of symbol ``e*S + S - 1 - t``, so each lane runs in descending
symbol order. ``ext_first`` marks word 0.

An a priori pass is ``S`` words. Word ``t`` carries, in lane ``e``, the a priori
LLRs of symbol ``e*S + t``, so each lane runs in ascending symbol order.
``apr_first`` marks word 0. Note that the outer decoder must reverse the order
of the extrinsic pass that it answers.

Low ``apr_valid`` stalls the forward pass of iterations 2 to ``N``, and low
``ext_ready`` stalls the backward pass once the skid buffer is full. Stalls of
any length and pattern leave the results unchanged. With ``ext_ready`` held high
and a priori words offered as soon as they are taken, consecutive ``ext_first``
words of one codeword are at most 2,000 clk_core cycles apart for
``ENGINES = 4``, and the product of that distance and ``ENGINES`` is at most
8,000.

After the last decision of a codeword, ``tc_valid`` pulses once with the new
``tc_phase``, at most 8 clk_core cycles after that decision enters the timing
detector. That is the edge before the first edge at which ``ext_valid`` is high
with the codeword's last extrinsic word, or an earlier one if the word waits in
the skid buffer.

Arithmetic
----------

The model in ``model/`` implements this, and the RTL must match it bit
for bit. All sums below are exact integers until a saturation is named.
``satN(x)`` clamps ``x`` to the signed ``N``-bit range, and ``x >>> n`` is floor
division by ``2**n``.

Code and branch metrics
~~~~~~~~~~~~~~~~~~~~~~~

A symbol carries four code bits ``u_0`` to ``u_3``, written as the integer
``U = 8*u_0 + 4*u_1 + 2*u_2 + u_3``. From accumulator state ``s`` (0 or 1) the
running parities are ``c_0 = s ^ u_0``, ``c_1 = c_0 ^ u_1``,
``c_2 = c_1 ^ u_2`` and ``c_3 = c_2 ^ u_3``. The pulsed slot is
``m(s, U) = 8*c_0 + 4*c_1 + 2*c_2 + c_3`` and the next state is ``c_3``. The
branch index is ``k = 16*s + U`` (0 to 31).

* The slot LLR of a slot with count ``c`` is ``T[c]``, an 8-bit signed entry of
  the programmed table.
* The a priori subset sum ``A[U]`` is the sum of ``La_j`` over the bits with
  ``u_j = 1``.
* The branch metric is ``gamma[k] = T[count of slot m(s, U)] + A[U]``.
* ``G_ss'`` is the largest ``gamma[k]`` over the 8 branches from state ``s`` to
  state ``s'``.

Recursions
~~~~~~~~~~

The forward difference metric ``D_i`` is the metric before symbol ``i``, and the
backward difference metric ``B_i`` the metric after symbol ``i - 1``. Both are
12-bit signed.

* ``D_(i+1) = sat12( max(D_i + G00, G10) - max(D_i + G01, G11) )``
* ``B_i = sat12( max(B_(i+1) + G00, G01) - max(B_(i+1) + G10, G11) )``

The RTL computes the same values from thresholds and candidates formed one stage
ahead of the loop.

.. list-table::
   :header-rows: 1

   * - Case
     - Forward (T0 = G10 - G00, T1 = G11 - G01)
     - Backward (S0 = G01 - G00, S1 = G11 - G10)
   * - metric at or above both thresholds
     - ``G00 - G01``
     - ``G00 - G10``
   * - metric below both
     - ``G10 - G11``
     - ``G01 - G11``
   * - at or above the first, below the second
     - ``(G00 - G11) + D``
     - ``(G00 - G11) + B``
   * - below the first, at or above the second
     - ``(G10 - G01) - D``
     - ``(G01 - G10) - B``

The result is then saturated to 12 bits.

Each engine's span has two edges, and iteration ``n`` of a codeword starts them
as follows.

.. list-table::
   :header-rows: 1

   * - Start value
     - Iteration 1
     - Iteration 2 and later
   * - Forward, engine 0
     - +2047
     - +2047
   * - Forward, engine ``e > 0``
     - 0
     - ``D_(e*S)`` from engine ``e - 1`` in the previous iteration
   * - Backward, last engine
     - 0
     - 0
   * - Backward, engine ``e < ENGINES - 1``
     - 0
     - ``B_((e+1)*S)`` from engine ``e + 1`` in the previous iteration

Extrinsics and decisions
~~~~~~~~~~~~~~~~~~~~~~~~

At symbol ``i`` the state metrics are ``alpha(0) = D_i``, ``alpha(1) = 0``,
``beta(0) = B_(i+1)`` and ``beta(1) = 0``.

* ``total[k] = alpha(s) + gamma[k] + beta(s')`` for each branch.
* ``M1_j`` is the largest total over the branches with ``u_j = 1``, and ``M0_j``
  over those with ``u_j = 0``.
* The extrinsic LLR is ``Le_j = sat6(M1_j - M0_j - La_j)``.

In the last iteration each symbol is also decided. The decided branch is the one
with the largest total, and on equal totals the one with the smallest ``k``. Its
pulsed slot ``m*`` is the decided slot.

Timing correction
~~~~~~~~~~~~~~~~~

The early-late error of a decided symbol is
``e_i = count(m* + 1) - count(m* - 1)``, where slots -1 and 16 count as 0. Over
the last iteration the detector forms ``E``, the sum of ``e_i`` over all 3,780
symbols (17-bit signed). Once per codeword, after the last decision:

* ``P = E >>> KP``
* ``I = sat16(I + (E >>> KI))``
* ``tc_phase = sat12(P + I)``, with the new ``I``

``I`` is kept across codewords and cleared to 0 by a core reset.

Register ring
-------------

A message is four bytes on consecutive clk_ring cycles, with ``ring_in_start``
on byte 0.

.. list-table::
   :header-rows: 1

   * - Byte
     - Contents
   * - 0
     - Bit 7 is 1 for a write and 0 for a read, bits 6:0 hold the register
       address
   * - 1
     - data bits 7:0
   * - 2
     - data bits 15:8
   * - 3
     - response, sent as 0x00

The node forwards every byte to ``ring_out`` exactly one clk_ring cycle later,
with ``ring_out_start`` following ``ring_in_start``. It replaces byte 3 with its
response and, for a read, bytes 1 and 2 with the read data. Both read bytes are
one snapshot, taken when byte 1 passes. The node decodes every message, since a
message carries no node field. A message whose start is followed by a new start
before byte 3 is dropped, and the new start begins a new message. Bytes of a
dropped read that pass before the new start still carry the read data.

.. list-table::
   :header-rows: 1

   * - Response
     - Meaning
   * - 0x00
     - Not answered (the node was in reset)
   * - 0x01
     - Done: read data given, or write queued
   * - 0x02
     - Retry: write queue full, core in reset, or no status snapshot yet
       (data 0)
   * - 0x03
     - Bad address: write to a read-only or unmapped address, or read of a
       write-only or unmapped one (data 0), also while the core is in reset

Register map
~~~~~~~~~~~~

Data is 16 bits. Unused bits read 0 and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 12 56

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ID
     - R
     - 0xC501
     - Constant
   * - 0x01
     - STATUS
     - R
     - see below
     - Last status snapshot from the core
   * - 0x02
     - APPLIED
     - R
     - 0
     - Core writes applied since the last core reset, wraps at 16 bits
   * - 0x03
     - QUEUE
     - R
     - 0
     - Bits 2:0, core writes queued (0 to 4)
   * - 0x10 to 0x1F
     - TABLE0 to TABLE15
     - W
     - ``8*c - 8``
     - Shadow slot LLR table, entry ``c`` at address ``0x10 + c``, bits 7:0
       signed
   * - 0x20
     - GAINS
     - W
     - 0x0084
     - Shadow loop gains, bits 3:0 KP shift, bits 7:4 KI shift
   * - 0x21
     - ITERATIONS
     - W
     - 2
     - Shadow iteration count, bits 3:0
   * - 0x22
     - COMMIT
     - W
     - 0
     - Bit 0 = 1 loads the working copies from the shadow copies at the next
       bank swap
   * - 0x30
     - MODE
     - W
     - 0
     - Bit 0 selects the core clock (0 for clk_a, 1 for clk_b). A new value
       starts a switch.
   * - 0x31
     - PORTS
     - W
     - 0
     - Bit 0 = 1 opens the streaming ports and lets the lanes run. Cleared by
       a core reset and by every switch. While it is 0 the lanes are held,
       even in a pass that needs no port.

ID and QUEUE live in the ring node. The other registers live in the core and
are written through the write queue. STATUS and APPLIED are mirrors of a
snapshot that the core sends over its own handshake, a new one as soon as the
previous one is acknowledged. A snapshot is at most 10 clk_ring cycles old
when a read's byte 1 passes while clk_core runs, so it can predate writes
already answered 0x01. STATUS and APPLIED come from one stream of snapshots, so
a STATUS read made after an APPLIED read that counts a write shows that write's
effect. While the ring sees the core in reset, STATUS reads 0x0003 and APPLIED
0 (response 0x01), also after a ring reset. After either reset, both answer
retry until the first snapshot after the release arrives.

.. list-table::
   :header-rows: 1

   * - STATUS bit
     - Meaning
   * - 0
     - Core idle: ports closed and no transfer in flight
   * - 1
     - Core in reset
   * - 2
     - Switch in progress (MODE differs from the running clock, or the switch
       has not finished)
   * - 3
     - clk_b selected and running
   * - 4
     - COMMIT pending
   * - 5
     - Ports open
   * - 6
     - Fill bank busy (filling or full)
   * - 7
     - Decode bank decoding, from its swap until its codeword is done, also
       while the lanes are held

Core writes
~~~~~~~~~~~

A write to a core register is decided when its byte 3 passes. It is queued
(response 0x01) unless the queue already holds 4 writes or the core is in reset
(response 0x02). Queued writes are applied in order, each taking two clk_core
and two clk_ring cycles, and longer while clk_core is switching. A queued write
is applied unless a reset discards it first, and APPLIED counts the writes
applied. The working copies of the table, gains and iteration count change only
at a bank swap with COMMIT pending, so a programmed value takes effect from the
next codeword that is swapped in.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * -
     - rst_core_n alone
     - rst_ring_n alone
     - Both
   * - Core registers
     - Defaults: mode A, table, gains, iteration count, COMMIT clear, PORTS
       closed, ``I = 0``, APPLIED 0
     - Unchanged, MODE included
     - Defaults
   * - Banks and decoding
     - Both banks empty, codewords in them lost
     - Unchanged, decoding goes on
     - Both banks empty
   * - clk_core
     - Stopped while asserted, restarts on clk_a
     - Unchanged
     - Stopped, restarts on clk_a
   * - Streaming ports
     - Closed until PORTS is written with 1
     - Unchanged
     - Closed until PORTS is written with 1
   * - Ring node
     - Forwards messages, answers core writes with retry, discards queued
       writes
     - ``ring_out`` and ``ring_out_start`` 0, message in progress lost, queued
       writes discarded
     - As ring reset alone, then as core reset alone until the core is out
   * - Write in the crossing
     - Not applied
     - Applied whole or not at all
     - Not applied

Each reset asserts at once in its own domain and releases through
synchronizers. The ring node answers a message whose byte 0 passes on the
third clk_ring edge after ``rst_ring_n`` rises, or later. A message that starts
earlier is not answered. clk_core starts once the A-side enable has passed its
two falling-edge stages after ``rst_core_n`` rises. No port accepts or offers a
transfer while the logic behind it is in reset.

Each end of the ring handshakes sees the other side's reset through a
two-stage synchronizer in its own clock, so that reset acts there on clock
edges only:

* The ring node sees the core in reset from the third or fourth clk_ring edge
  after ``rst_core_n`` falls until the third or fourth after it rises. A write
  whose byte 3 passes before then is answered 0x01 (0x02 if the queue is full)
  and is then discarded with the queue. From then on writes get retry, and STATUS and APPLIED read as
  described under Register map.
* The core end sees a ring reset from the third or fourth clk_core edge after
  ``rst_ring_n`` falls. A write in the crossing is applied whole by then or not
  at all, and no write strobe reaches a core register later in that ring
  reset.

Each reset must be held low for at least 160 ns, alone or together with the
other. That is four periods of clk_ring, the slowest clock that a reset must
clear. One period is needed to sample the assertion, two for the synchronizer
and one for the queue flush and handshake clear behind it.

Mode switch
-----------

The front end and the outer decoder run on the selected clock, so a switch is
made with every handshake idle. The steps are:

1. The controller tells the front end and the outer decoder to idle. From then
   on they hold ``cnt_valid``, ``apr_valid`` and ``ext_ready`` low, in either
   order with the next step.
2. The controller writes MODE with the new value. Within a few clk_core cycles
   of the write being applied the core closes its ports, and transfers made
   before then complete normally. ``cnt_ready`` and ``apr_ready``
   go low, an extrinsic word not yet taken is withdrawn (``ext_valid`` low) and
   kept, and a due ``tc_valid`` strobe waits. PORTS is cleared and STATUS bit 2
   is set.
3. The core holds the lanes and waits until no transfer or SRAM write is in
   flight. The lanes stay held until step 7, also in a first forward pass,
   which needs no port.
4. The core applies the select. The old side's gate closes in its own clock
   domain, and only then does the new side's gate open in its own. clk_core
   shows no pulse narrower than 4.5045 ns.
5. The core sees the new side running and the old one stopped. STATUS bit 2
   clears, bit 3 shows the clock now running, and bit 0 reads idle.
6. The front end and the outer decoder move to the selected clock.
7. Once APPLIED counts the MODE write and a STATUS read after that shows the
   switch done, and both neighbours run on the selected clock, the controller
   writes PORTS with 1. The ports open, the withdrawn
   extrinsic word is offered first, and decoding goes on where it stopped.

A MODE write of the value already selected starts no switch and leaves the
ports as they are. A MODE write during a switch only changes MODE. When the
switch in progress ends, a new one starts at once if MODE then differs from the
running clock. A PORTS write applied before the select is applied is cleared by
it. One applied after the select takes effect when the switch is done, so the
controller must wait for step 7.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Ring write during a forward or backward pass
     - Shadow writes and COMMIT do not touch the pass in progress. A MODE write
       with a new value stops the pass for the switch, and it resumes after
       PORTS reopens. A PORTS write of 0 closes the ports and holds the lanes
       until PORTS is written with 1 again.
   * - Ring write during a switch
     - Queued as usual and applied when clk_core runs again. Once 4 writes wait,
       further writes get retry.
   * - Ring write during a core reset
     - Retry, not queued and not counted.
   * - Ring write during a ring reset
     - Not answered. Queued writes are discarded. The write in the crossing is
       applied once or not at all, and APPLIED tells which.
   * - Full write queue
     - Retry. The write is not queued or counted, and the controller resends
       it.
   * - Core reset with writes queued
     - Queued writes are discarded and not counted.
   * - Ring reset during a core write
     - The core register is written with the whole queued value or left as it
       was. A ring reset does not write a core register itself, and does
       not change the mode.
   * - Bank swap and a stall
     - A swap needs the decode bank done, which comes only after its last
       extrinsic word has left the lanes and its timing correction has been
       produced. A
       stall delays the swap, and the full fill bank holds ``cnt_ready`` low
       meanwhile. Words still in the skid buffer leave before the next
       codeword's.
   * - COMMIT and shadow writes
     - COMMIT is pending from its application until the next swap, where the
       working copies load and it clears. A shadow write applied while COMMIT is
       pending, including in the cycle of that swap, is dropped and not counted
       in APPLIED. Its ring response is still 0x01. A STATUS read can show a
       snapshot taken before the COMMIT was applied, so before the next set
       the controller reads APPLIED until it counts the COMMIT and then reads
       STATUS until bit 4 is clear. A COMMIT
       write with bit 0 at 0, or one while COMMIT is pending, is counted and
       changes nothing.
   * - Extrinsic word offered when a switch is requested
     - A word taken on the edge at which the ports close counts as sent.
       Otherwise it is withdrawn and offered again first when the ports reopen.
       ``ext_valid`` falls without a transfer only when the ports close.
   * - ``cnt_first`` during a fill
     - The fill restarts at symbol 0 of the same bank, and the partial codeword
       is dropped.
   * - Count word without ``cnt_first`` while the fill bank is empty
     - Taken and dropped.
   * - Count word after symbol 3,779
     - Not taken until a swap frees a bank. The next codeword must start with
       ``cnt_first``.
   * - A priori word without ``apr_first`` when a pass is expected
     - After a core reset, and after the last word of each pass, words are
       taken and dropped until one with ``apr_first`` arrives.
   * - A priori word with ``apr_first``
     - Always word 0 of a new pass. The block does not check that the previous
       pass had ``S`` words. The forward pass uses the words in the order taken,
       so a short pass shifts the a priori LLRs of the passes after it.
   * - A priori words before their forward pass
     - ``apr_ready`` may be high whenever the ports are open and the block's
       word buffer has room, so the first words of a pass can be taken before
       its forward pass starts.
