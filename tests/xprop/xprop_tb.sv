`timescale 1ns / 1ps

module xprop_tb;

  // TIMING
  localparam real CLK_A_PERIOD = 9.009;
  localparam real CLK_B_PERIOD = 10.417;
  localparam real CLK_RING_PERIOD = 40.0;
  localparam real CLK_SCAN_PERIOD = 20.0;
  localparam real RESET_LENGTH = 160.0;
  localparam real SETTLE = 1000.0;         // ns from reset release to the first check
  localparam real WINDOW = 5000.0;         // ns of checking

  // REGISTERS AND RESPONSES
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_STATUS = 7'h01;
  localparam logic [6:0] REG_PORTS = 7'h31;
  localparam logic [15:0] CHIP_ID = 16'hC501;
  localparam logic [7:0] RESP_DONE = 8'h01;

  // DUT PORTS
  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [63:0] cnt_data = 'x;
  logic cnt_first = 1'b0;
  logic cnt_valid = 1'b0;
  wire cnt_ready;
  wire [11:0] tc_phase;
  wire tc_valid;
  logic [79:0] apr_data = 'x;
  logic apr_first = 1'b0;
  logic apr_valid = 1'b0;
  wire apr_ready;
  wire [95:0] ext_data;
  wire ext_first;
  wire ext_last;
  wire ext_valid;
  logic ext_ready = 1'b1;
  logic [7:0] ring_in = 8'h00;
  logic ring_in_start = 1'b0;
  wire [7:0] ring_out;
  wire ring_out_start;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 'x;
  wire [7:0] scan_out;

  cuprite_siso dut (.*);

  // CLOCKS
  always #(CLK_A_PERIOD / 2) clk_a = ~clk_a;
  always #(CLK_B_PERIOD / 2) clk_b = ~clk_b;
  always #(CLK_RING_PERIOD / 2) clk_ring = ~clk_ring;
  always #(CLK_SCAN_PERIOD / 2) clk_scan = ~clk_scan;

  // CHECKS
  // Data inputs stay unknown while their valid is low, so a control output that depends on them shows up.
  bit checking = 1'b0;
  int core_samples = 0;
  int ring_samples = 0;
  int unknowns = 0;

  task automatic report_unknown(string name, string value);
    unknowns++;
    if (unknowns <= 10) $error("%s is %s at %.3f ns", name, value, $realtime);
  endtask

  always @(negedge clk_a) begin
    if (checking) begin
      core_samples++;
      if ($isunknown(cnt_ready)) report_unknown("cnt_ready", $sformatf("%b", cnt_ready));
      if ($isunknown(apr_ready)) report_unknown("apr_ready", $sformatf("%b", apr_ready));
      if ($isunknown(ext_valid)) report_unknown("ext_valid", $sformatf("%b", ext_valid));
      if ($isunknown(ext_first)) report_unknown("ext_first", $sformatf("%b", ext_first));
      if ($isunknown(ext_last)) report_unknown("ext_last", $sformatf("%b", ext_last));
      if ($isunknown(tc_valid)) report_unknown("tc_valid", $sformatf("%b", tc_valid));
    end
  end

  always @(negedge clk_ring) begin
    if (checking) begin
      ring_samples++;
      if ($isunknown(ring_out_start)) report_unknown("ring_out_start", $sformatf("%b", ring_out_start));
      if ($isunknown(ring_out)) report_unknown("ring_out", $sformatf("%b", ring_out));
      if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  // RING MESSAGES
  // Bytes are driven on the falling edge, and each answer byte is read one clk_ring cycle after its request byte.
  task automatic ring_message(input logic [7:0] header, input logic [15:0] data, output logic [7:0] answer [4]);
    logic [7:0] bytes [4];
    bytes = '{header, data[7:0], data[15:8], 8'h00};
    for (int index = 0; index < 5; index++) begin
      @(negedge clk_ring);
      if (index > 0) answer[index - 1] = ring_out;
      ring_in = index < 4 ? bytes[index] : 8'h00;
      ring_in_start = index == 0;
    end
  endtask

  // SEQUENCE
  logic [7:0] answer [4];
  int failures = 0;
  string view = "RTL";

  initial begin
    void'($value$plusargs("view=%s", view));
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    #(SETTLE);
    checking = 1'b1;

    // ID READ
    ring_message({1'b0, REG_ID}, 16'h0000, answer);
    if ({answer[2], answer[1]} !== CHIP_ID || answer[3] !== RESP_DONE) begin
      $error("ID read answered %h %h %h", answer[1], answer[2], answer[3]);
      failures++;
    end

    // PORTS WRITE
    ring_message({1'b1, REG_PORTS}, 16'h0001, answer);
    if (answer[3] !== RESP_DONE) begin
      $error("PORTS write answered %h", answer[3]);
      failures++;
    end

    // STATUS READ
    // The write is applied in the core and the status snapshot comes back within 20 ring cycles.
    repeat (20) @(negedge clk_ring);
    ring_message({1'b0, REG_STATUS}, 16'h0000, answer);
    if (answer[3] !== RESP_DONE || answer[1][5] !== 1'b1) begin
      $error("STATUS read answered %h %h", answer[1], answer[3]);
      failures++;
    end
    if (cnt_ready !== 1'b1) begin
      $error("cnt_ready is %b with the ports open", cnt_ready);
      failures++;
    end

    // RESULT
    #(RESET_LENGTH + SETTLE + WINDOW - $realtime);
    if (unknowns == 0 && failures == 0 && core_samples > 0 && ring_samples > 0) begin
      $display("XPROP PASS: %s control outputs known in %0d core and %0d ring samples from %.1f us after reset release",
               view, core_samples, ring_samples, SETTLE / 1000.0);
    end else begin
      $display("XPROP FAIL: %s has %0d unknown samples and %0d wrong answers in %0d core and %0d ring samples",
               view, unknowns, failures, core_samples, ring_samples);
    end
    $finish;
  end

endmodule
