Cuprite-SISO design review
==========================

The plan was reviewed before design work, from the requirements, the plan and
the locked limits alone. Each finding
below carries a failing case worked through the plan, and the plan was changed
where a fix is given. A second review covered the plan after those changes and
found the six cases in the second table. A third review covered the power
grid, the clock tree as built and the scan resets after the closure work, from
the requirements and those plan sections alone.

The bench runs named below are those of the top-level testbench. The lane
check, the clock unit's pulse-width check and the ring unit check are unit
benches. The reset-domain crossing bench is a four-state simulation of the
ring node, the core end of the handshakes, the clock unit and the core
registers (``make rdc``). The floorplan check script, placed timing and ``signoff run --early``
are flow checks.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - After a core reset both banks are empty. Bank 0 fills, but the swap
       waited for the decode bank to finish its iterations, which an empty bank
       never does, so ``cnt_ready`` stayed low for good.
     - Serious
     - Bank states (empty, filling, full, decoding, done), and a swap when the
       fill bank is full and the decode bank empty or done.
     - reset_core, reset_both (first codeword after the reset), workload
   * - R2
     - ``ext_ready`` low for one cycle gated the engine clock while the decode
       bank kept reading on its own gate, so the engine saw count words 503,
       501, 500, 500, 499 out of step with the metric buffer. ``apr_valid`` gaps
       did the same in the forward pass.
     - Serious
     - One registered run term drives the engine gates, the decode bank's gates
       and the SRAM read enables, and stays up through the pipeline drain.
     - stalls (random single and multi-cycle gaps in every phase, first and
       last symbols included, bit-exact against the model)
   * - R3
     - With whole segments dealt to engines in turn, 3 engines took 3,780
       cycles per iteration, the same as 2, and 11,340 engine-cycles against
       the goal of 8,000.
     - Serious
     - Engine ``e`` owns a contiguous span of ``3780 / ENGINES`` symbols across
       segment edges (about 2,560 cycles for 3 engines). The storage map is
       unchanged and no two engines read one segment in a cycle.
     - The model at ENGINES 2, 3 and 4, RTL elaborated at each value, workload
       (iteration cycles). Identical extrinsics across engine counts cannot
       hold, because the edge metrics come from the previous iteration and the
       edges move with ENGINES. The model instead shows equal decisions and
       timing correction on clean codewords and counts the extrinsics that
       differ near the edges.
   * - R4
     - The front end switched clocks 40 ns before the core, which took a frozen
       ``cnt_valid`` four times on clk_a and later showed ``cnt_ready`` high
       while paused, losing three words. With no codeword marker every later
       codeword was misaligned. A ring reset in mode B did the same unasked.
     - Serious
     - Quiesced switch, with the neighbours bound to it in the integration
       notes. ``cnt_first``, ``apr_first`` and ``ext_first`` mark stream
       starts. MODE moves into the core, and a ring reset never changes it.
     - switch (A to B to A with traffic), realign, reset_ring in mode B
   * - R5
     - After an odd number of writes a core reset alone cleared the core's
       request copy and acknowledge, so the ring saw a phantom acknowledge and
       the core applied the held write again. A ring reset alone made the core
       apply the ring's reset value.
     - Serious
     - Each end of every handshake is cleared while either side is in reset,
       and the ring answers retry while the core is in reset.
     - reset_core, reset_ring (after odd and even write counts, with a write in
       the first cycle after the reset), ring unit check
   * - R6
     - A ring reset 19 to 53 ns after a select-B write forced the select back
       to A while the B side was starting, and a 2 ps low pulse reached
       clk_core. A core reset in mode B let two clk_a pulses through before
       switching to B.
     - Serious
     - Select and mux state both in the ``rst_core_n`` domain, a new select
       taken only when no switch is in progress, latch-based gates.
     - switch_resets (each reset at every cycle of a switch, 4.5045 ns
       minimum pulse), clock unit's pulse-width check
   * - R7
     - In scan_shift the ring tree (about 1.2 ns) and the core tree (about
       2.7 ns) shared clk_scan, so all 18 ring port registers lay 1.4 ns
       before its mean and failed the 300 ps window.
     - Serious
     - Each test-mux output carries its own generated clock in scan_shift, and
       chains stay within one tree.
     - Placed timing in scan_shift, then the clock checks of sign-off on the
       routed layout
   * - R8
     - 1.55 mm2 of cells and 2.672 mm2 of SRAM at 62% needed 6.81 mm2 of core
       in a 6.88 mm2 die. The tree and repair add 15 to 20%, and one register
       in six cells would have given a 7.5 mm2 core.
     - Serious
     - Utilization defined at global placement of the scan netlist with the
       SRAM hold cells counted, the final figure reported beside it. Registers
       counted at the first synthesis and cut first if the die would exceed
       7 mm2.
     - First synthesis record (cells, registers, area), floorplan check script
       (utilization, die area, aspect)
   * - R9
     - Side by side, two 1024x64 macros touch 528 Metal3 word-line ends, with
       401 Metal1 gaps of 0.12 um, and back to back 1,288 Metal2 gaps of
       0.05 um.
     - Serious
     - At least 20 um between any two macros, and the block re-derived with
       the gaps.
     - Floorplan check script (fails on a closer pair), DRC and LVS at sign-off
   * - R10
     - Sign-off lets the synthesized netlist hold 1.5 times ``cells``, so up to
       315,000 cells would pass, above the machine's one-level limit.
     - Serious
     - None to the limit. It is a ceiling at twice the estimate, because
       synthesis settings alone move the count by half. ENGINES is set against
       the 105,000 estimate and the first count is held against 150,000.
     - First synthesis record
   * - R11
     - Reusing the forward thresholds in the backward recursion gives 5 where
       max-log gives 10 (G00 = 10, G01 = 5, G10 = G11 = 0, B = 0).
     - Minor
     - Explicit transposed terms.
     - Model self-check of both recursions on random inputs, lane check
   * - R12
     - A_DIN hold is 1.01 to 1.05 ns at the slow corner against 0.35 ns of
       clock to Q, so about 800 inputs need 0.4 to 0.8 ns.
     - Minor
     - Hold margin sized from the slow corner, delay cells counted in the area.
     - Placed timing, hold at both corners at sign-off
   * - R13
     - A table write at cycle 400 of a forward pass mixed old and new slot LLRs
       within one iteration.
     - Minor
     - Shadow copies load into the working copies at the bank swap, and the
       iteration count compares at or above.
     - ring (writes landing mid-pass)
   * - R14
     - Half a clk_a period is 4.5045 ns, and slow-corner edges shift a phase
       by up to 0.08 ns.
     - Minor
     - The bound is judged in a zero-delay simulation, and duty cycle is left
       to the pulse-width check of static timing.
     - switch, clock unit's pulse-width check
   * - R15
     - A ring reset dropped accepted writes without a trace.
     - Minor
     - The specification states that a ring reset discards queued writes, and
       APPLIED is readable.
     - reset_ring (reset with writes queued)
   * - R16
     - In scan_shift both gates passed clk_scan, because the constant on the
       B-side enable stops at the gate's latch, so every core register had two
       arrivals.
     - Minor
     - Case analysis 0 on the B-side gate output in scan_shift, as in func_a,
       with its reason.
     - ``signoff run --early`` in scan_shift
   * - R17
     - sg13g2_slgcp_1 exists only in size 1 and takes about 0.5 ns at 80 fF,
       so gated branches need six stages, not five.
     - Minor
     - Several gates per engine and bank near the leaves, and the budget redone
       from the slow Liberty (root 0.7, trunk 0.5, six stages 1.5, reserve
       0.3 ns).
     - Per-mode insertion-delay report
   * - R18
     - The limits carried no goal for utilization at placement or for SRAM
       clock latency.
     - Minor
     - None to the limits. Sign-off's utilization counts the bounding box and
       its clock latency leaves out SRAM pins, so the project's own scripts
       measure both and fail the sign-off target.
     - Floorplan check script and insertion-delay report, each seen to fail
       once
   * - R19
     - The read margin was quoted at the best table entry. At the worst entry
       0.44 ns is left.
     - Minor
     - One register at each A_DOUT pin, SRAM clock slew under 0.15 ns, and a
       0.2 ns capture-clock lag as a target of the tree.
     - Placed timing of the read path, then routed timing

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 17 10

   * - No.
     - Case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - Nobody supplied the first iteration's a priori words. With an iteration
       count of 2, if iteration 1 waits for them, an outer decoder waiting for
       extrinsics deadlocks. If the block makes zeros itself, the outer decoder
       answers both extrinsic passes, and its second answer is taken as the
       next codeword's a priori pass.
     - Serious
     - Iteration 1 uses zeros made inside and takes no a priori word.
       ``ext_last`` marks the last iteration's extrinsic words, which get no a
       priori pass back.
     - workload, default, noisy, lane check
     - Fixed, covering runs pass
   * - 2
     - A core reset in mode B reopens the ports on clk_a while the neighbours
       still run on clk_b. A commanded switch leaves the same gap.
     - Serious
     - After a core reset or a switch every port's valid and ready stay low
       until a PORTS write opens them. The controller sends it once both
       neighbours run on the selected clock.
     - reset_core in mode B, switch, switch_resets
     - Fixed, covering runs pass
   * - 3
     - A ring reset during or just after a core write can corrupt a core
       register, the mode included. The core may capture a partly cleared
       word, or take the reset of the toggle as a new write.
     - Serious
     - The crossing address and data sit in registers that the ring reset does
       not clear. The core end of the handshakes takes the ring reset through
       a two-stage synchronizer in clk_core and is cleared by it on clock
       edges, so the write strobe changes only on those edges and a core
       register takes a whole write or none. The core's request synchronizer
       is two clk_core stages longer than that copy, so the toggle that the
       reset leaves is cleared before it can emerge. The ring node takes the
       core reset on clk_ring edges in the same way, so a response or read
       never mixes two values. The core end's two toggles take the core reset
       only as the node sees it, so the node has cleared its end before a
       toggle moved by a core reset can reach its synchronizers.
     - reset_ring (reset at each cycle of a core write), reset_both, ring unit
       check (QUEUE reads across a core reset), reset-domain crossing bench
       (ring reset across the cycle of a write strobe, core reset across the
       edge of a response and across QUEUE reads, synchronizers resolving in
       either order)
     - Fixed, covering runs pass
   * - 4
     - A bank swap during programming loads a half-written slot LLR table. Its
       16 entries take at least 16 ring messages.
     - Serious
     - COMMIT. The swap loads the shadow copies only if COMMIT is set, and
       clears it. Shadow writes while it is set are dropped and not counted.
     - ring (programming across a swap, with and without COMMIT)
     - Fixed, covering runs pass
   * - 5
     - A switch requested during a backward pass can wait for ever on an
       extrinsic word, with ``ext_valid`` high and ``ext_ready`` held low by an
       outer decoder that has already gone idle.
     - Serious
     - A requested switch withdraws an extrinsic word not yet taken, keeps it
       in the skid buffer and counts the port as idle. The same word is offered
       again after the switch.
     - switch (request with ``ext_ready`` low and a word offered),
       switch_resets
     - Fixed, covering runs pass
   * - 6
     - Scan capture between the ring and core clock trees is never checked for
       hold. scan_shift holds scan_en at 1, and the functional modes false-path
       the crossings.
     - Serious
     - An added timing check with scan_mode 1 and scan_en 0, in which every
       crossing is timed for hold on clk_scan and repaired with delay cells.
     - ``make check-capture`` on the routed layout at the slow, typical and
       fast corners
     - Fixed: the case held (hold missed by 1.134 ns at the slow corner),
       and the repair stages now fix hold in the capture check too

Third review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R20
     - The block takes 2.4% and keeps 0.6% for ECOs, which uses the whole 3%,
       so any drop in the top's grid takes the rail over; 3% of the 1.08 V
       slow supply is 32.4 mV, not 36 mV.
     - Medium
     - The plan now states that the 3% is the block's, measured from its feed
       points at the 1.2 V that sign-off's analysis takes, and that the top
       budgets its own grid above the feed points against the chip's
       allowance (integration notes, Power).
     - Sign-off ir (0.41% in r13)
   * - R21
     - An offset of whole rows puts a Metal5 strap's centre half a width off
       its rail, if the grid builder takes the offset as the strap's lower
       edge, which is the r08 fault.
     - Medium
     - The straps now lie midway between rails and take no stack from them,
       and every rail is fed at each TopMetal1 strap of its net. The grid
       check stops where two stacks on a rail lie more than 75.6 um apart.
     - make check-grid in CI (fails on the r09 DEF)
   * - R22
     - The drop table leaves out the SRAMs' supply path, so its factor of 18
       covers the standard cells only; its Metal1 row reads 0.21 mV for 0.20.
     - Low
     - Row corrected; the plan says that the table leaves the SRAM path out
       and that sign-off's figure includes it.
     - Sign-off ir
   * - R23
     - The r13 skew of 0.784 ns misses 0.6 ns, and the plan reported it as
       two tools agreeing; one fixed buffer per early leaf closes gaps only
       up to 0.6 ns plus its delay.
     - High
     - The plan now states both misses (skew 0.784 ns, insertion 3.043 ns at
       the slow corner) and that they are open. The ECO leaf buffers were a
       trial and are not in the flow.
     - signoff/pending (clocks.skew, clocks.insertion), make check-clocks
   * - R24
     - The clock unit is exempt from raising in the tree stage but not in the
       ECO stage.
     - Medium
     - None needed: the ECO stage raises no leaf.
     - flow/eco.tcl
   * - R25
     - 70 single-cut vias of 20 ohm on a 1.7 mm arm add about 0.24 ns that no
       driver removes; that late group sets the skew and the insertion cap.
     - Medium
     - Agreed as the cause; a rule with double-cut vias and repeaters on the
       longest arms is the next step and is not yet tried.
     - signoff/pending (clocks.insertion)
   * - R26
     - Clock buffers added in the ECO stage would cost hold into the raised
       registers and shift the port budgets of the early port registers.
     - Medium
     - None needed: the ECO stage adds no clock buffer. Its hold repair runs
       on the final parasitics, and sign-off times the ports on the final
       layout.
     - Sign-off slack and clocks (port skew 0.367 ns)
   * - R27
     - The plan gives no r13 insertion-delay figures, and latency under
       clk_scan is not capped though removal depends on it.
     - Low
     - The plan points to the insertion-delay record; scan_shift latency is
       listed there for information, and the capture check times removal at
       every corner.
     - runs/insertion_delay.rst, make check-capture
   * - R28
     - With both resets held by case analysis in scan_shift, sign-off no
       longer times their release, and the capture check is the project's
       own.
     - High
     - No change. The test program holds the resets in shift, which is what
       scan_shift judges. Their release happens only in capture cycles, which
       no sign-off mode covers, so the project's capture check times it
       against the 3 to 5 ns window (+3.713 ns at the slow corner in r13), as
       a target that the command does not measure. Budgets from the core
       tree's mean are what sign-off requires in scan_shift and could not be
       narrowed to the window.
     - make check-capture
   * - R29
     - The clock of the B-side enable stage in scan is not stated; if it were
       clk_b, the window at the pins would give it no timing relation.
     - Medium
     - None needed: in both scan modes the B-side test mux passes clk_scan
       (clk_scan_b), and the capture check times the release into that stage
       on its falling edge.
     - make check-capture (reset release path)
   * - R30
     - scan_in and scan_out counted from the core tree's mean would credit
       the tester 2.5 ns of hold that it does not give.
     - Medium
     - No change: sign-off requires port budgets from the mean clock arrival
       in every mode, and the integration notes ask the top's tree to reach
       its port registers with the block's latency.
     - Sign-off sdc and clocks
   * - R31
     - A rising-edge register feeding a falling-edge one in a chain moves one
       bit twice in a cycle, shortening the chain and changing its order.
     - Low
     - None needed: such crossings go through a lockup latch, and the shift
       simulation counts each chain from the stitched list.
     - make scan-sim
