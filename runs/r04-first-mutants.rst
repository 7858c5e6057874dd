r04: first coverage and mutant run
==================================

Once the bench passed (12 runs, 14 s in Verilator), the coverage and
mutant checks of the sign-off command ran on the RTL at commit 8ca7f5c.

The first attempt could not start: with no mutant on, the workload run failed
on the RTL as Yosys reads it, with every extrinsic word of a programmed table
near zero. Yosys read the shadow table's indexed part-select under its
asynchronous reset as clearing all other entries on each write, so the RTL was
rewritten with one enable per entry. The flattened Yosys view then passed the
workload, ring and switch runs, and the simulator and synthesis were unchanged.

================  ===============  ===========
Check             Result           Bar
================  ===============  ===========
Lines             99.1% (686/692)  90%
Branches          98.4% (358/364)  90%
Mutants, all      23 of 30         26 of 30
Mutants, control  15 of 20         14 of 20
================  ===============  ===========

Survivors over all modules::

    u_ring.mirror_status[3] inverted                   (STATUS bit 3 never read in mode B)
    u_clocks: scan_mode stuck at 0 in the A gate force (no run in scan mode)
    u_ring_core.status_request never reset
    '~run' stuck at 1 in u_regs.quiet                  (switch applied with the lanes running)
    u_mux_a clock input stuck at 1 at the ring test mux
    u_clocks.u_enable_a.stage never reset
    'store_here | read_here' stuck at 1 in the metric gate enable

Survivors in control logic: apr_ready and cnt_ready terms of quiet, the ring
queue's first-entry write, the lane-3 loop enable, and the reset of
ext_first.

Directed checks were then added to the bench runs (commit after 34fd125):

* eight back-to-back STATUS reads at the end of every run (STATUS bit 3
  mirror),
* a train of STATUS and APPLIED reads after every core reset (status request
  not reset),
* a scan capture phase at the start of ``default``, with scan_mode 1 and
  scan_en 0, ring traffic, a fill and a switch on clk_scan (the A gate force
  and the ring test mux),
* the whole table of both ``ring`` codewords programmed with clk_a stopped, so
  that the queue fills with four distinct writes (first queue entry),
* a read in the first clk_ring cycle after a ring reset, which must go
  unanswered (reset synchronizer bypass).

================  ===========  ===========  ======
Draw              Before       After        Bar
================  ===========  ===========  ======
All modules       23 of 30     27 of 30     26
Control           14 of 20     16 of 20     14
================  ===========  ===========  ======

The survivors left change nothing at the ports in a zero-delay simulation:
the quiet terms apply the select at most one cycle earlier while clk_core runs
two more edges on the old side, the A-side enable chain restarts clk_core
sooner during a core reset while every register behind the ports is held, the
metric gate and the lane-3 loop enable only reload values that no output uses,
and ``ext_first`` is not specified while ``ext_valid`` is low.
