`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 20.0;
  localparam int MARGIN = 16;
  localparam int WALK_SPAN = 32;           // cycles given to the walking ones of all chains
  localparam int WALK_STEP = 3;            // cycles between the ones of neighbouring chains

  // DUT PORTS
  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic [63:0] cnt_data = '0;
  logic cnt_first = 1'b0;
  logic cnt_valid = 1'b0;
  wire cnt_ready;
  wire [11:0] tc_phase;
  wire tc_valid;
  logic [79:0] apr_data = '0;
  logic apr_first = 1'b0;
  logic apr_valid = 1'b0;
  wire apr_ready;
  wire [95:0] ext_data;
  wire ext_first;
  wire ext_last;
  wire ext_valid;
  logic ext_ready = 1'b0;
  logic [7:0] ring_in = '0;
  logic ring_in_start = 1'b0;
  wire [7:0] ring_out;
  wire ring_out_start;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  cuprite_siso dut (.*);

  // clk_scan rises 10 ns into each cycle, and the bench samples scan_out and drives scan_in at 5 ns.
  always #(PERIOD / 2) clk_scan = ~clk_scan;

  // PATTERN
  // Zeros flush the chain, a walking one measures its length, alternating bits fill every register
  // with both values, and zeros drain it again.
  int length [CHAINS];
  int longest = 0;
  int shortest = 0;
  int walk_start;
  int alternate_start;
  int drain_start;
  int cycles;

  function automatic logic pattern(int chain, int index);
    if (index < walk_start) return 1'b0;
    if (index < alternate_start) return index == walk_start + WALK_STEP * chain;
    if (index < drain_start) return (index + chain) % 2;
    return 1'b0;
  endfunction

  // SHIFT AND COMPARE
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int one_seen [CHAINS];
  int failed_chains = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      if (length[chain] > longest) longest = length[chain];
      if (shortest == 0 || length[chain] < shortest) shortest = length[chain];
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      one_seen[chain] = -1;
    end
    walk_start = longest + MARGIN;
    alternate_start = walk_start + WALK_SPAN;
    drain_start = alternate_start + longest + MARGIN;
    cycles = drain_start + longest + MARGIN;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && scan_out[chain] !== pattern(chain, cycle - length[chain])) begin
          if (mismatches[chain] == 0) first_mismatch[chain] = cycle;
          mismatches[chain]++;
        end
        if (cycle < alternate_start + length[chain] && scan_out[chain] === 1'b1 && one_seen[chain] < 0) begin
          one_seen[chain] = cycle;
        end
        scan_in[chain] = pattern(chain, cycle);
      end
      #(PERIOD * 3 / 4);
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d: %0d registers, walking one after %0d cycles, %0d cycles compared", chain, length[chain],
                 one_seen[chain] - walk_start - WALK_STEP * chain, cycles - length[chain]);
      end else begin
        failed_chains++;
        $error("chain %0d: %0d mismatches from cycle %0d, expected %0d registers, walking one after %0d cycles",
               chain, mismatches[chain], first_mismatch[chain], length[chain],
               one_seen[chain] < 0 ? -1 : one_seen[chain] - walk_start - WALK_STEP * chain);
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN PASS: %0d chains of %0d to %0d registers, %0d shift cycles", CHAINS, shortest, longest, cycles);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains broken", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
