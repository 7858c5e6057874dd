`timescale 1ns / 1ps

module cuprite_siso_tb;

  `include "cuprite_siso_tb_params.svh"

  // TIMING
  localparam real PORT_SKEW = 1.0;       // ns after each core clock edge
  localparam real RING_SAMPLE = 1.0;
  localparam real RING_DRIVE = 2.0;
  localparam real RESET_MIN = 160.0;
  localparam real MIN_PULSE = 4.5045;
  localparam real EDGE_MATCH = 0.002;

  localparam int CLOCK_A = 0;
  localparam int CLOCK_B = 1;
  localparam int CLOCK_EITHER = 2;
  localparam int CLOCK_SCAN = 3;

  `include "cuprite_siso_tb_dut.svh"

  // RUN SETTINGS
  string test_name;
  int seed;
  real period_a;
  real period_b;
  real period_ring;
  real period_scan;
  real phase_a;
  real phase_b;
  real phase_ring;
  real phase_scan;
  real watchdog_ns;
  event bench_go;                        // clocks and helper processes start
  bit hold_a;                            // stops clk_a low while set
  bit hold_b;                            // stops clk_b low while set (this bench never sets it)
  bit use_b;                             // clock the bench drives the core ports from
  bit scan_phase;                        // scan capture: core and ring run on clk_scan
  wire clk_tb = scan_phase ? clk_scan : use_b ? clk_b : clk_a;
  wire clk_ring_tb = scan_phase ? clk_scan : clk_ring;

  // RESULTS
  int errors;
  int core_cycle;
  bit checks_on;
  bit finished;
  string first_error;

  `include "cuprite_siso_tb_report.svh"

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) begin
      $display("[%s] %s: all checks passed", now(), test_name);
      $display("BENCH PASS");
    end else begin
      $display("[%s] %s: %0d mismatches, first at %s", now(), test_name, errors, first_error);
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish(0);
  endtask

  `include "cuprite_siso_tb_cases.svh"
  `include "cuprite_siso_tb_ports.svh"
  `include "cuprite_siso_tb_ring.svh"
  `include "cuprite_siso_tb_tests.svh"

  `include "cuprite_siso_tb_clocks.svh"

  localparam string case_list [4] = '{"workload", "retable", "default", "noisy"};

  // WATCHDOG
  initial begin
    @(bench_go);
    #(watchdog_ns);
    fatal($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
  end

  // MAIN
  initial begin
    string period_text;

    // Every bench variable is set here, because gate-level runs fill the rest with random values.
    errors = 0;
    core_cycle = 0;
    checks_on = 0;
    finished = 0;
    first_error = "";
    hold_a = 0;
    hold_b = 0;
    use_b = 0;
    scan_phase = 0;
    init_inputs();
    init_cases();
    init_ports();
    init_ring();

    // plusargs
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    period_a = 9.009;
    if ($value$plusargs("period_ns=%s", period_text))
      period_a = period_text.atoreal();
    if (period_a < 5.0 || period_a > 100.0) begin
      $display("bad +period_ns %0.3f", period_a);
      $display("BENCH FAIL");
      $finish(0);
    end
    period_b = 10.417;
    period_ring = 40.0;
    period_scan = 20.0;
    random_state = 32'h9E3779B9 ^ (seed * 32'h01000193) ^ 32'h5BD1E995;
    if (random_state == 0)
      random_state = 32'h1;
    repeat (4)
      void'(random_word());

    // phases differ per seed
    phase_a = 0.5 + random_below(8000) / 1000.0;
    phase_b = 0.5 + random_below(9000) / 1000.0;
    phase_ring = 0.5 + random_below(38000) / 1000.0;
    phase_scan = 0.5 + random_below(18000) / 1000.0;
    watchdog_ns = watchdog_for(test_name);
    $display("[%s] test %s seed %0d clk_a %0.3f ns clk_b %0.3f ns phases %0.3f %0.3f %0.3f ns",
             now(), test_name, seed, period_a, period_b, phase_a, phase_b, phase_ring);
    if (!known_test(test_name)) begin
      $display("unknown test %s", test_name);
      $display("BENCH FAIL");
      $finish(0);
    end
    agent_hold = 0;
    queued_case = -1;
    queued_codeword = 0;
    long_gap_permille = 0;
    test_done = 0;
    foreach (case_list[index]) begin
      int case_id;
      load_case(case_list[index], case_id);
    end

    #(0.1);
    -> bench_go;
    -> test_go;
    wait (test_done);
    finish_run();
  end

endmodule
