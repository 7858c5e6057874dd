Switch-over simulation
======================

The core clock of Cuprite-SISO comes from a glitch-free mux in ``u_clocks``. Each
pad clock passes its test mux and a latch-based gate (sg13g2_lgcp_1), and an
sg13g2_or2_1 joins the two gated clocks into clk_core. The switch-over
simulation takes the whole block from clk_a to clk_b and back under ring
command, with traffic on every port, and watches the output of that OR cell.
It must show three things:

* no high or low phase at the mux output shorter than half a clk_a period
  (4.5045 ns)
* no lost ring write
* codewords decoded bit-exact after the switches.

How the run works
-----------------

The testbench ``tests/switchover/switchover_tb.sv`` drives the ports as the
front end, the outer decoder and the controller would. It reuses the stimulus
and checking of the top-level testbench in ``tb/``, so every extrinsic word and
timing correction is compared with the reference model's vectors for the
workload case. Its own part is the switch sequence, the phase measurement at the
mux output and the read-back of the core registers.

* Codewords 0 and 1 are sent in mode A. The switch to B starts in the backward
  pass of codeword 0's second iteration, with an extrinsic word waiting.
  Codeword 0 finishes in B and codeword 1 is decoded wholly in B.
* Codeword 2 is then sent in B. The switch back to A starts in the middle of its
  fill, so it is decoded wholly in A.
* Each switch follows the steps of the Mode switch section of the interface
  specification. The bench idles its side of every handshake, writes MODE,
  waits for STATUS to report the switch done, moves its ports to the new clock
  and writes PORTS.
* Two writes to shadow registers go out just ahead of each MODE write and four
  right after it.
* In the switch to B both pad clocks run throughout. In the switch back to A,
  clk_a is held low from before the MODE write, so clk_core stops once the B
  gate has closed. The four writes after MODE are sent into the stopped core,
  and QUEUE must then read 4. clk_a restarts at a random point after that, and
  the queued writes must land once the A side runs.

Every edge at the OR cell's output (``u_clocks.u_or_core.u_cell``, pin X) is
time-stamped. A phase that ends between the first write of a switch and the
reopening of the ports counts for that switch, and every other phase counts as
steady state of the running clock. The steady-state phases of clk_a are taken at
the same pin, so that the duty-cycle distortion of the mux path can be told
apart from the switch itself.

The six writes of a switch go to distinct registers among TABLE0 to TABLE15,
GAINS and ITERATIONS, with random values. These registers are write-only on the
ring, so after each switch the bench compares every shadow register, MODE and
PORTS with the register outputs in the core. In the netlist it finds them by
name. Registers that reset to 1 are held inverted there, because the kit has no
scan flop that sets, and the probe inverts them back.

A run passes when all of these hold:

* every phase at the mux output, in a switch or in steady state, is at least
  4.5045 ns
* the APPLIED count read over the ring at the end equals the number of core
  writes that the node answered with 0x01
* every register read back holds the value last written to it
* the three codewords are decoded, and the checks of the top-level testbench
  report no mismatch on any port or ring message.

The run prints one line, ``SWITCHOVER PASS`` or ``SWITCHOVER FAIL``, with the
figures.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Netlist and delays
     - Command
   * - RTL
     - RTL with the kit's cell models, zero delay
     - ``make switchover``
   * - Gate, slow
     - routed netlist, SDF of the final layout at slow_1p08V_125C with the
       slow parasitics (capacitance x1.12)
     - ``make switchover-gate``
   * - Gate, fast
     - as above at fast_1p32V_m40C with the fast parasitics (x0.88)
     - ``make switchover-gate``

``scripts/write_sdf.tcl`` writes one SDF per corner from the final DEF, that
corner's SPEF and that corner's standard-cell and SRAM Liberty. It reads the
mode A constraints for the port drivers and loads, and takes their case
analysis off the B-side gate, which would otherwise leave the B side without
delays. It propagates every clock before it writes the delays, because the
constraints leave the clocks ideal until the tree is built, and on an ideal
clock the cells behind the glitch-free mux are written with no wire delay and
an ideal slew. The gate-level runs start from unknown register values and run
with timing checks off, since the synchronizers break them by design.

Every streaming budget counts from the mean clock arrival at the port
registers, and the east ports have half the period each way. The testbench
measures that arrival at the 99 extrinsic port registers while the core runs
on the clock that it follows, and samples and drives the streaming ports at
the arrival plus half the running period. That is the only instant at which
every east output is due and no east input is late.

.. list-table::
   :header-rows: 1

   * - View
     - Arrival, mode A / B (ns)
     - Ports sampled and driven, mode A / B (ns after the pad edge)
   * - RTL
     - 0 / 0
     - 4.5045 / 5.2085
   * - Gate, slow
     - 2.4825 / 2.5115
     - 6.9870 / 7.7200
   * - Gate, fast
     - 1.0747 / 1.0821
     - 5.5792 / 6.2906

The west ports have 3.6 ns (4.2 ns in mode B) each way and the timing
correction 45% of the period, so no single instant honours their budgets as
well. At the instant above, cnt_ready is sampled 0.9 ns (1.0 ns) and tc_valid
and tc_phase 0.45 ns (0.52 ns) before their budgets end, and cnt_valid,
cnt_first and cnt_data arrive 0.9 ns (1.0 ns) late. Their registers sit at the
pins, and in static timing without derate (slow corner, mode A) the worst count
input path has 3.4 ns of slack and the worst west output 2.0 ns, so the runs do
not depend on the difference. The ring is sampled and driven 8 ns and 12 ns after each clk_ring
edge in the netlist runs, and 1 ns and 2 ns in the RTL run.

``make switchover`` is a step of CI and takes about 2 s. ``make switchover-gate``
takes the routed layout in ``FLOW`` as it stands, builds none of it and takes
about 3 min per corner (about 6 min for both in r34).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL
     - Gate, slow
     - Gate, fast
   * - Switch to B, shortest high / low phase (ns)
     - 4.5045 / 4.5045
     - 4.5804 / 4.4286
     - 4.5340 / 4.4750
   * - Switch to A, shortest high / low phase (ns)
     - 4.5045 / 4.5045
     - 4.5804 / 4.4286
     - 4.5340 / 4.4750
   * - Steady clk_a at the mux output, high / low (ns)
     - 4.5045 / 4.5045
     - 4.5804 / 4.4286
     - 4.5340 / 4.4750
   * - Longest low phase, switch to B / to A (ns)
     - 22.9 / 1060.8
     - 27.5 / 1070.3
     - 17.1 / 1080.8
   * - Phases under 4.5045 ns
     - 0
     - 16,040
     - 16,040
   * - Ring writes sent / applied / lost
     - 35 / 35 / 0
     - 35 / 35 / 0
     - 35 / 35 / 0
   * - Registers read back wrong
     - 0 of 100
     - 0 of 100
     - 0 of 100
   * - Codewords decoded, testbench mismatches
     - 3, 0
     - 3, 0
     - 3, 0
   * - Result
     - PASS
     - FAIL
     - FAIL

The figures come from seed 1 on the layout of commit 837fd9e, built in run r34
from the working tree and again from a clean checkout in the whole sign-off run
r35. That commit changed the OR of the gated clocks from an or2_2 to an or2_1
(section Short phases at gate level). With the or2_2 the low phase was 4.4026
ns (slow) and 4.4629 ns (fast) on the layout of r31 (commit e8c9794), 4.4031
ns and 4.4630 ns on that of r24 (commit 3e3b1a2), 4.4035 ns and 4.4630 ns on
that of r18 (commit 68d71e7), and 4.4040 ns and 4.4632 ns on that of r16
(commit 2705ea2). On the layout of r13 (commit ac01785), whose pad clocks
still had a buf_16 at the pin, it was 4.3955 ns (slow) and 4.4602 ns (fast).

Before the SDF propagated its clocks, the slow corner read two wrong extrinsic
words at the switch to B (668 and 669 of codeword 0, the second with unknown
bits). The cause was the SDF and not the design:

* The tree in the SDF was about 1 ns early. The extrinsic port registers were
  clocked 1.68 ns after the clk_a edge, against 2.65 ns in static timing.
* The testbench then drove its ports 8 ns after the edge, 0.85 ns after the
  east input budget ends.
* Before the MODE write the testbench drops ext_ready for the first time in the
  run with a word offered. ext_ready passes a delay cell and the skid-buffer
  control on its way to the output and buffer registers (3.5 ns at the slow
  corner), so its fall reached some of them 0.17 to 0.28 ns after the next
  edge. Two bits of word 668 (ext_data bits 55 and 75) and the buffer's write pointer and
  level took wrong values, and word 669 came from a buffer entry that the same
  edge had written only in part.

Static timing meets that path with the budget, derate and uncertainty (0.07 ns
of slack in mode A at the slow corner). With the propagated SDF the run reads
no mismatch at either corner, also with the old 8 ns instant, and the
testbench now keeps to the budgets of the east ports as well.

Short phases at gate level
--------------------------

Both gate-level runs fail the 4.5045 ns figure, and the switches are not the
cause. Every low phase of clk_a at the mux output is short, in steady state as
much as in a switch, and nothing shorter appears while switching.

The falling edge of clk_a takes longer than the rising edge from the pad to the
OR output, so each low phase loses the difference and each high phase gains it.
At the slow corner the SDF gives these delays along the A side:

.. list-table::
   :header-rows: 1

   * - Cell
     - Rise (ns)
     - Fall (ns)
     - Fall - rise (ns)
   * - clkbuf_0_clk_a (sg13g2_buf_16)
     - 0.0939
     - 0.1028
     - 0.0089
   * - u_mux_a (sg13g2_mux2_2, A0 to X)
     - 0.1733
     - 0.2161
     - 0.0428
   * - u_gate_a (sg13g2_lgcp_1, CLK to GCLK)
     - 0.1470
     - 0.1317
     - -0.0153
   * - u_or_core (sg13g2_or2_2, A to X)
     - 0.1548
     - 0.2310
     - 0.0762
   * - Whole path, with the pad wire
     - 0.5808
     - 0.6923
     - 0.1115

These delays are those of the layout of r08, where the low phase was
4.5045 - 0.1115 = 4.3930 ns at the slow corner and 4.4596 ns at the fast one.
The mux2_2 and the or2_2 caused most of it. With the or2_1 the low phase is
4.4286 ns (slow) and 4.4750 ns (fast) on the layout of r34, so the OR stage
now costs about 0.03 ns less (Results above give the figures of the earlier
layouts). The clk_b side behaves the same way (5.1342 ns low and 5.2828 ns
high at the slow corner in r34).

Cells of the same functions that would pass both edges alike at both corners
were searched for. From the kit's Liberty tables at the loads of this path (within
about 2 ps of static timing on the built path), 880 combinations were
evaluated: port buffer buf_1 to buf_16, mux2_1 or mux2_2, lgcp_1 or slgcp_1,
root buffer buf_8 or buf_16, and for the OR stage or2_1, or2_2, nor2 with an
inverter, or inverted gated clocks into a nand2. The best or2 choice leaves
0.040 ns (slow) and 0.015 ns (fast) of distortion, and nor2 with an inverter
0.012 ns and 0.0015 ns. Inverted clocks into a nand2 can bring the distortion
to zero or below at both corners, but with a 50% pad clock the high phase then
loses what the low phase gains, and no combination comes within 0.5 ps of
zero at both corners. No choice of cells on this path keeps both phases at or
above half the period with layout delays, so the figure stays missed.

Run r21 (``make mux-path-whatif``, ``runs/r21-mux-path.rst``) tried the best
of these choices in the routed layout itself, in memory, and also measured
what each does to the insertion delay, which every register takes on from the
root. It reproduces the built path's distortion (+0.1011 ns slow, +0.0414 ns
fast). Within the 3.0 ns insertion cap, which that layout met by 25 ps in
func_b, the least distortion is about 0.034 ns at the slow corner (mux2_1, and
nor2_2 with inv_1 or inv_4 gated clocks into nand2_2), a low phase of about
4.470 ns. The choices that bring the distortion within 4 ps at both corners
(inv_16 into nand2_2, or a buf_4 at the pad) add 0.11 to 0.16 ns at the root,
taking the largest insertion delay to 3.06 to 3.14 ns, over the cap, and still
miss the figure by 2.6 ps (low phase, slow) or 1.0 ps (high phase, fast).

The same script on the layout of r24, whose tree leaves 118 ps to the cap,
reads +0.1015 ns and +0.0414 ns for the built path. A buf_4 at the pad with
mux2_1 and nor2_2 with inv_1 now fits under the cap (2.965 ns) and leaves
0.015 ns of distortion at the slow corner, a low phase of about 4.489 ns. The
choices within 5 ps of no distortion still add about 0.16 ns at the root and
take the largest insertion delay to 3.01 to 3.05 ns.

On the layout of r31, whose tree leaves 341 ps to the cap, the built path
reads +0.1017 ns (slow) and +0.0414 ns (fast). The closest choice, mux2_1 with
inv_16 gated clocks into nand2_2, now fits under the cap (2.817 ns) and leaves
+5.0 ps of distortion at the slow corner and -0.4 ps at the fast one, so the
low phase still misses by about 5 ps at the slow corner and the high phase by
0.4 ps at the fast one. A buf_4 at the pad with inv_8 into nand2_2 leaves
+6.3 ps and +1.0 ps at 2.818 ns.

On the layout of r34, built with the or2_1, the script reads +0.0755 ns (slow)
and +0.0294 ns (fast) for the built path, within 0.4 ps of the gate-level
runs, with 242 ps left to the cap (2.758 ns). The or2_1 was taken because it
keeps the mux's structure and every pin that the constraints, the flow and
the benches name, and it costs 0.03 ns at the root. The choices below change
the OR into a NOR with an inverter or a NAND of inverted gated clocks:

==============================  ==========  ==========  =====================
Cells on the path (r34)         Distortion  Distortion  Largest insertion,
                                slow (ns)   fast (ns)   func_a / func_b (ns)
==============================  ==========  ==========  =====================
built (mux2_2, or2_1)           +0.0755     +0.0294     2.758 / 2.752
mux2_1, or2_1                   +0.0627     +0.0230     2.780 / 2.773
mux2_1, nor2_2 + inv_1          +0.0388     +0.0124     2.753 / 2.744
mux2_1, inv_4 + nand2_2         +0.0244     +0.0087     2.755 / 2.762
mux2_1, inv_8 + nand2_2         +0.0138     +0.0030     2.818 / 2.825
mux2_1, inv_16 + nand2_2        -0.0066     -0.0058     2.931 / 2.939
buf_4, mux2_1, inv_8 + nand2_2  -0.0054     -0.0045     2.932 / 2.825
==============================  ==========  ==========  =====================

A negative distortion shortens the high phase by as much, so the two closest
choices miss the figure by 4.5 to 6.6 ps at the high phase instead of the low
one. No choice within the kit's sizes makes the distortion zero at both
corners.

The plan judges the pulse figure in a zero-delay simulation and leaves
duty-cycle distortion to the pulse-width check of static timing, with an
estimate of about 0.08 ns at the slow corner. The distortion measured here is
0.076 ns with the or2_1 (r34), and the gate-level runs fail the 4.5045 ns
figure by that amount.

Not covered
-----------

* Resets in the middle of a switch are left to the ``switch_resets`` run of the
  top-level testbench, which sweeps a core and a ring reset across the switch
  window.
* Each view runs one seed. Seeds 2 to 8 were also run on the RTL and passed.
* Setup and hold are not checked in the gate-level runs, and the port-event
  timing check of the top-level testbench is off there, because it expects
  outputs to change on the pad clock edge.
* The SRAMs run on the kit's behavioural models, timed at their pins from their
  Liberty. None of the phase figures passes through them.
