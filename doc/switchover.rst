Switch-over simulation
======================

The core clock of Cuprite-SISO comes from a glitch-free mux in ``u_clocks``. Each
pad clock passes its test mux and a latch-based gate (sg13g2_lgcp_1), and an
sg13g2_or2_2 joins the two gated clocks into clk_core. The switch-over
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
delays. The gate-level runs start from unknown register values and run with
timing checks off, since the synchronizers break them by design. With layout
delays an output changes some 3 to 6 ns after its pad clock edge, so the
netlist runs sample and drive the streaming ports 8 ns after each pad clock
edge, and sample and drive the ring 8 ns and 12 ns after each clk_ring edge.
8 ns lies after the latest output that the port budgets allow in either mode
(the tree's mean of about 2.7 ns and half of clk_b's period) and before the
next edge's outputs can move. With 5 ns, as first chosen, the slow corner of
the layout of commit ac01785 read 3,573 mismatches in mode B, where lane 3's
extrinsic bits had not yet moved. The RTL runs use 1 ns and 2 ns.

``make switchover`` is a step of CI and takes about 2 s. ``make switchover-gate``
takes the routed layout in ``FLOW`` as it stands, builds none of it and takes
about 3.5 min per corner (6 min 41 s for both).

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
     - 4.6132 / 4.3958
     - 4.5487 / 4.4603
   * - Switch to A, shortest high / low phase (ns)
     - 4.5045 / 4.5045
     - 4.6132 / 4.3958
     - 4.5487 / 4.4603
   * - Steady clk_a at the mux output, high / low (ns)
     - 4.5045 / 4.5045
     - 4.6132 / 4.3958
     - 4.5487 / 4.4603
   * - Longest low phase, switch to B / to A (ns)
     - 17.1 / 1036.3
     - 27.4 / 1074.2
     - 17.1 / 1075.3
   * - Phases under 4.5045 ns
     - 0
     - 16,586
     - 14,303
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
     - 3, 2
     - 3, 0
   * - Result
     - PASS
     - FAIL
     - FAIL

The figures come from seed 1 in the release run (r14): ``make signoff`` from
a clean checkout of commit f725989, whose layout is that of r13 (commit
ac01785) bit for bit.

At the slow corner two extrinsic words (668 and 669 of codeword 0, one with
unknown bits) mismatch at the switch to B, after MODE is written and before
PORTS reopens, while the testbench still samples its ports on clk_a and the
core already runs on clk_b. The RTL and the fast corner show none, and the
equivalence proof holds, so a sampling race of the testbench at the switch is
the likely cause; it is not yet settled.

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
On the release layout it is 4.3958 ns and 4.4603 ns. The mux2_2 and the or2_2 cause most of it.
The clk_b side behaves the same way (5.0985 ns low and 5.3185 ns high at the
slow corner).

The plan judges the pulse figure in a zero-delay simulation and leaves
duty-cycle distortion to the pulse-width check of static timing, with an
estimate of about 0.08 ns at the slow corner. The distortion measured here is
0.11 ns, and the gate-level runs fail the 4.5045 ns figure by that amount.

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
