`timescale 1ns / 1ps

// The top-level bench with one check on the inside of the block. It runs the bench's own runs, chosen
// by the same plusargs, and adds:
//
// - A STATUS value that reports the core idle is never taken at a clk_core edge at which the lanes
//   step. The core reads idle once it has held the lanes and nothing is in flight (interface
//   specification, STATUS bit 0 and Mode switch, step 3), and the core registers count a lane step as
//   work in flight. The bench's close_window run gives the time of each edge at which such a value was
//   taken (idle_snapshot_edge, counted in idle_snapshots); the other runs give none.
//
// The lanes step at a clk_core edge when the enable of their clock gates is high before it. The check
// reads that enable at the kit's clock gate cells, bound below, since their instance names stay in
// every model of the block: the RTL, a flattened netlist and the synthesized one. A violation counts
// as a bench mismatch, so the run ends with BENCH FAIL.
module cuprite_siso_assert_tb;

  cuprite_siso_tb bench ();

  realtime last_lane_step;
  int lane_steps;
  int gates_seen;
  int snapshots_judged;

  initial begin
    last_lane_step = -1.0;
    lane_steps = 0;
    gates_seen = 0;
    snapshots_judged = 0;
  end

  // Exactly one gate, lane 0's tree stage, reports lane steps.
  initial begin
    #1;
    if (gates_seen != 1)
      bench.error($sformatf("%0d lane clock gates found where one is expected, so lane steps cannot be judged",
                            gates_seen));
  end

  always @(bench.idle_snapshots)
    if (bench.idle_snapshots > 0) begin
      snapshots_judged++;
      if (bench.idle_snapshot_edge == last_lane_step)
        bench.error($sformatf("STATUS reports the core idle, taken at the edge at %0.3f ns at which the lanes stepped",
                              bench.idle_snapshot_edge));
    end

`ifdef ASSERT_COUNTS
  final
    $display("ASSERTIONS %0d lane gates, %0d lane steps, %0d idle snapshots judged", gates_seen, lane_steps,
             snapshots_judged);
`endif

endmodule

// Bound into every instance of the kit's clock gate; only the gates of lane 0's tree stage report.
module cuprite_siso_lane_probe (
    input wire CLK,
    input wire GATE
);

  bit lane;

  function automatic bit contains(input string text, input string part);
    for (int at = 0; at + part.len() <= text.len(); at++)
      if (text.substr(at, at + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  initial begin
    lane = contains($sformatf("%m"), "g_lane[0]") && contains($sformatf("%m"), "u_gate_tree");
    if (lane)
      cuprite_siso_assert_tb.gates_seen++;
  end

  // The enable read at the rising edge is the one that the gate's latch holds for this edge.
  always @(posedge CLK)
    if (lane && GATE === 1'b1) begin
      cuprite_siso_assert_tb.last_lane_step = $realtime;
      cuprite_siso_assert_tb.lane_steps++;
    end

endmodule

bind sg13g2_slgcp_1 cuprite_siso_lane_probe lane_probe (
    .CLK  (CLK),
    .GATE (GATE)
);
