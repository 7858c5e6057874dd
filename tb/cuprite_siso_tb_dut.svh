  // Ports of cuprite_siso, its instance dut and a task that idles its inputs, shared by the benches.
  // Included inside the bench modules cuprite_siso_tb and switchover_tb.

  // DUT PORTS
  logic clk_a;
  logic clk_b;
  logic clk_ring;
  logic clk_scan;
  logic rst_core_n;
  logic rst_ring_n;
  logic [63:0] cnt_data;
  logic cnt_first;
  logic cnt_valid;
  wire cnt_ready;
  wire [11:0] tc_phase;
  wire tc_valid;
  logic [79:0] apr_data;
  logic apr_first;
  logic apr_valid;
  wire apr_ready;
  wire [95:0] ext_data;
  wire ext_first;
  wire ext_last;
  wire ext_valid;
  logic ext_ready;
  logic [7:0] ring_in;
  logic ring_in_start;
  wire [7:0] ring_out;
  wire ring_out_start;
  logic scan_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  cuprite_siso dut (
    .clk_a          (clk_a),
    .clk_b          (clk_b),
    .clk_ring       (clk_ring),
    .clk_scan       (clk_scan),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .cnt_data       (cnt_data),
    .cnt_first      (cnt_first),
    .cnt_valid      (cnt_valid),
    .cnt_ready      (cnt_ready),
    .tc_phase       (tc_phase),
    .tc_valid       (tc_valid),
    .apr_data       (apr_data),
    .apr_first      (apr_first),
    .apr_valid      (apr_valid),
    .apr_ready      (apr_ready),
    .ext_data       (ext_data),
    .ext_first      (ext_first),
    .ext_last       (ext_last),
    .ext_valid      (ext_valid),
    .ext_ready      (ext_ready),
    .ring_in        (ring_in),
    .ring_in_start  (ring_in_start),
    .ring_out       (ring_out),
    .ring_out_start (ring_out_start),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Every input of the block idle: resets released, scan off, no transfer offered or taken, ring quiet.
  task automatic init_inputs();
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    cnt_data = 64'd0;
    cnt_first = 1'b0;
    cnt_valid = 1'b0;
    apr_data = 80'd0;
    apr_first = 1'b0;
    apr_valid = 1'b0;
    ext_ready = 1'b0;
    ring_in = 8'h00;
    ring_in_start = 1'b0;
  endtask
