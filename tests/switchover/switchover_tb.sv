`timescale 1ns / 1fs

module switchover_tb;

  `include "cuprite_siso_tb_params.svh"

  // TIMING
  localparam real RESET_MIN = 160.0;
  localparam real MIN_PULSE = 4.5045;    // half a clk_a period
  localparam real EDGE_MATCH = 0.002;
  localparam int QUEUE_WRITES = 4;

  localparam int CLOCK_A = 0;
  localparam int CLOCK_B = 1;
  localparam int CLOCK_EITHER = 2;
  localparam int CLOCK_SCAN = 3;

  // The east ports have half the period each way, counted from the mean clock arrival at the port
  // registers, so the streaming ports are sampled and driven at that arrival plus half the period of the
  // running clock. It is the one instant at which every east output is due and no east input is late.
  // The netlist runs sample and drive the ring later in the cycle than the RTL runs.
  real PORT_SKEW;
  real RING_SAMPLE;
  real RING_DRIVE;

  `include "cuprite_siso_tb_dut.svh"

  // PROBES
  // The core registers are write-only on the ring, so the read-back takes them from the register outputs.
  wire clk_mux;
  localparam int PORT_REGISTERS = 99;
  wire [PORT_REGISTERS-1:0] port_clocks; // clock pins of the extrinsic port registers
  wire [127:0] core_table;
  wire [7:0] core_gains;
  wire [3:0] core_iterations;
  wire core_mode;
  wire core_ports;

`ifdef NETLIST
  assign clk_mux = dut.\u_clocks.u_or_core.u_cell .X;
  `include "register_probes.svh"
`else
  assign clk_mux = dut.u_clocks.u_or_core.u_cell.X;
  assign port_clocks = {PORT_REGISTERS{dut.u_output.clk}};
  assign core_table = dut.u_regs.table_q;
  assign core_gains = dut.u_regs.gains_shadow;
  assign core_iterations = dut.u_regs.iterations_shadow;
  assign core_mode = dut.u_regs.mode;
  assign core_ports = dut.u_regs.ports;
`endif

  // RUN SETTINGS
  string test_name;
  string view;
  string corner;                         // layout corner of the netlist's delays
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
  event bench_go;
  bit hold_a;                            // stops clk_a low while set
  bit hold_b;
  bit use_b;                             // clock the bench drives the core ports from
  bit scan_phase;
  wire clk_tb = scan_phase ? clk_scan : use_b ? clk_b : clk_a;
  wire clk_ring_tb = scan_phase ? clk_scan : clk_ring;

  // RESULTS
  int errors;
  int core_cycle;
  bit checks_on;
  bit finished;
  string first_error;

  `include "cuprite_siso_tb_report.svh"

  `include "cuprite_siso_tb_cases.svh"
  `include "cuprite_siso_tb_ports.svh"
  `include "cuprite_siso_tb_ring.svh"
  `include "cuprite_siso_tb_tests.svh"

  `include "cuprite_siso_tb_clocks.svh"

  // PORT TIMING
  // The arrival is measured only while the core runs on the clock that the bench follows.
  real port_arrival;                     // mean clock arrival at the port registers after the pad edge
  real arrival_sum;
  int arrivals;
  real clock_arrival [2];                // last mean arrival under clk_a and under clk_b

  function automatic real last_pad_edge();
    return use_b ? last_rise_b : last_rise_a;
  endfunction

  for (genvar index = 0; index < PORT_REGISTERS; index++) begin : g_port_arrival
    always @(posedge port_clocks[index]) begin
      if (!idle_ports && !scan_phase && last_pad_edge() >= 0.0) begin
        arrival_sum += $realtime - last_pad_edge();
        arrivals++;
        if (arrivals == PORT_REGISTERS) begin
          port_arrival = arrival_sum / PORT_REGISTERS;
          clock_arrival[use_b] = port_arrival;
          arrival_sum = 0.0;
          arrivals = 0;
        end
      end
    end
  end

  always @(port_arrival or use_b)
    PORT_SKEW = port_arrival + (use_b ? period_b : period_a) / 2.0;

  // MUX OUTPUT PHASES
  // Every phase is filed under the switch that it ends in, or else under the clock that runs.
  localparam int SWITCHES = 2;
  localparam int STEADY_A = 0;
  localparam int STEADY_B = 1;

  bit phases_on;
  int switch_number;                     // 1 or 2 inside a switch, 0 outside
  bit mux_edge_seen;
  realtime mux_edge_time;
  int mux_unknown;
  int short_phases;
  real switch_high [1:SWITCHES];
  real switch_low [1:SWITCHES];
  real switch_longest_low [1:SWITCHES];
  int switch_phases [1:SWITCHES];
  real steady_high_min [2];
  real steady_high_max [2];
  real steady_low_min [2];
  real steady_low_max [2];
  int steady_phases [2];

  task automatic init_phases();
    phases_on = 0;
    switch_number = 0;
    mux_edge_seen = 0;
    mux_unknown = 0;
    short_phases = 0;
    for (int index = 1; index <= SWITCHES; index++) begin
      switch_high[index] = 1.0e9;
      switch_low[index] = 1.0e9;
      switch_longest_low[index] = 0.0;
      switch_phases[index] = 0;
    end
    for (int index = 0; index < 2; index++) begin
      steady_high_min[index] = 1.0e9;
      steady_high_max[index] = 0.0;
      steady_low_min[index] = 1.0e9;
      steady_low_max[index] = 0.0;
      steady_phases[index] = 0;
    end
  endtask

  task automatic file_phase(input real width, input bit high);
    int clock;
    if (width < MIN_PULSE - 1.0e-6) begin
      short_phases++;
      if (short_phases <= 10)
        note($sformatf("SHORT %s phase of %0.4f ns at the mux output (%s)", high ? "high" : "low", width,
                       (switch_number > 0) ? $sformatf("switch %0d", switch_number) : "steady"));
    end
    if (switch_number > 0) begin
      switch_phases[switch_number]++;
      if (high && width < switch_high[switch_number])
        switch_high[switch_number] = width;
      if (!high && width < switch_low[switch_number])
        switch_low[switch_number] = width;
      if (!high && width > switch_longest_low[switch_number])
        switch_longest_low[switch_number] = width;
      return;
    end
    clock = use_b ? STEADY_B : STEADY_A;
    steady_phases[clock]++;
    if (high) begin
      if (width < steady_high_min[clock])
        steady_high_min[clock] = width;
      if (width > steady_high_max[clock])
        steady_high_max[clock] = width;
    end else begin
      if (width < steady_low_min[clock])
        steady_low_min[clock] = width;
      if (width > steady_low_max[clock])
        steady_low_max[clock] = width;
    end
  endtask

  always @(clk_mux) begin
    if (phases_on) begin
      if (clk_mux !== 1'b0 && clk_mux !== 1'b1) begin
        mux_unknown++;
        if (mux_unknown <= 3)
          error($sformatf("mux output unknown (%b)", clk_mux));
        mux_edge_seen = 0;
      end else begin
        if (mux_edge_seen)
          file_phase($realtime - mux_edge_time, clk_mux === 1'b0);
        mux_edge_seen = 1;
      end
    end
    mux_edge_time = $realtime;
  end

  // READ-BACK
  int readback_checked;
  int readback_errors;

  task automatic check_register(input string name, input logic [15:0] expected, input logic [15:0] found);
    readback_checked++;
    if (found !== expected) begin
      readback_errors++;
      if (readback_errors <= 20)
        note($sformatf("WRONG read-back of %s: %h in the core, %h written", name, found, expected));
    end
  endtask

  // Holds every shadow register, MODE and PORTS against what the ring wrote into them.
  task automatic read_back(input string where, input bit ports_expected);
    int checked_before;
    checked_before = readback_checked;
    for (int entry = 0; entry < 16; entry++)
      check_register($sformatf("TABLE%0d", entry), {8'h00, shadow_table[entry]}, {8'h00, core_table[8 * entry +: 8]});
    check_register("GAINS", shadow_gains, {8'h00, core_gains});
    check_register("ITERATIONS", shadow_iterations, {12'h000, core_iterations});
    check_register("MODE", 16'(mode_model), {15'd0, core_mode});
    check_register("PORTS", {15'd0, ports_expected}, {15'd0, core_ports});
    note($sformatf("%s: %0d registers read back", where, readback_checked - checked_before));
  endtask

  // SWITCH
  // Writes go to distinct shadow registers, so each one can be read back on its own.
  int writes_before [1:SWITCHES];
  int writes_during [1:SWITCHES];
  int queue_held [1:SWITCHES];

  task automatic switch_write(input int number, input logic [6:0] address, input string when);
    logic [15:0] value;
    logic [7:0] response;
    value = {8'h00, random_byte()};
    if (address == REG_ITERATIONS)
      value[7:4] = 4'h0;
    ring_write(address, value, response);
    if (response !== RESP_DONE)
      error($sformatf("switch %0d: write %s the switch to register %h answered %h", number, when, address, response));
  endtask

  task automatic clock_switch(input int number, input int target, input bit hold_new);
    logic [6:0] targets [18];
    logic [15:0] value;
    realtime deadline;
    int applied_before;
    string where;

    where = $sformatf("switch %0d to %s", number, (target == CLOCK_B) ? "B" : "A");
    for (int index = 0; index < 16; index++)
      targets[index] = REG_TABLE + 7'(index);
    targets[16] = REG_GAINS;
    targets[17] = REG_ITERATIONS;
    for (int index = 17; index > 0; index--) begin
      int other;
      logic [6:0] swap;
      other = random_below(index + 1);
      swap = targets[index];
      targets[index] = targets[other];
      targets[other] = swap;
    end
    if (commit_pending())
      error($sformatf("%s: COMMIT pending, so shadow writes would be dropped", where));
    confirm_applied($sformatf("ahead of %s", where));
    applied_before = applied_low;

    // With hold_new the new side stays stopped until four writes wait behind the stopped clk_core.
    if (hold_new && target == CLOCK_B)
      hold_b = 1;
    if (hold_new && target == CLOCK_A)
      hold_a = 1;
    switch_number = number;
    for (int index = 0; index < 2; index++)
      switch_write(number, targets[index], "ahead of");
    writes_before[number] = 2;
    start_switch(target, 1);
    note($sformatf("%s: MODE written", where));

    if (hold_new) begin
      deadline = $realtime + 4000.0;
      while ($realtime - mux_edge_time < 3.0 * period_b || clk_mux !== 1'b0) begin
        #(1.0);
        if ($realtime > deadline) begin
          error($sformatf("%s: clk_core did not stop with the new clock held", where));
          break;
        end
      end
      note($sformatf("%s: clk_core stopped", where));
    end
    for (int index = 0; index < QUEUE_WRITES; index++)
      switch_write(number, targets[2 + index], "during");
    writes_during[number] = QUEUE_WRITES;
    queue_held[number] = -1;
    if (hold_new) begin
      read_register(REG_QUEUE, value);
      queue_held[number] = int'(value[2:0]);
      if (queue_held[number] != QUEUE_WRITES)
        error($sformatf("%s: QUEUE reads %0d with the core clock stopped, %0d writes sent", where, value[2:0],
                        QUEUE_WRITES));
      #(random_below(40000) / 1000.0);
      hold_a = 0;
      hold_b = 0;
    end
    follow_switch(where);
    confirm_applied(where);
    note($sformatf("%s: APPLIED went from %0d to %0d", where, applied_before, applied_low));
    read_back(where, 0);
    open_ports();
    switch_number = 0;
    confirm_applied($sformatf("%s, ports open", where));
    read_back($sformatf("%s, ports open", where), 1);
  endtask

  // SCENARIO
  // Codeword 0 is decoded across the switch to B and codeword 1 wholly in B. Codeword 2 is filled across
  // the switch back to A, which waits for a stopped clk_a, and is decoded in A.
  task automatic run_switchover();
    int workload;
    int item;
    startup();
    if (view == "netlist")
      events_on = 0;
    phases_on = 1;
    workload = find_case("workload");
    stream(workload, 0, 2);
    open_ports();

    wait_ext(0, 2, random_range(100, 800));
    if (decoded_count() != 0 || use_b)
      error("switch 1 does not start in the middle of codeword 0 in mode A");
    clock_switch(1, CLOCK_B, 0);
    wait_decoded(2, "codewords 0 and 1");
    if (!use_b)
      error("codeword 1 was not decoded in mode B");

    stream(workload, 2, 1);
    item = feed_tail - 1;
    wait_feed(item, random_range(500, 3000));
    clock_switch(2, CLOCK_A, 1);
    if (feed_head > item)
      error("codeword 2 was filled before the switch back to A ended");
    wait_decoded(3, "codeword 2");
    final_checks();
    read_back("end of run", 1);
  endtask

  // END OF RUN
  task automatic finish_run();
    string figures;
    logic [15:0] applied;
    int sent;
    int lost;
    real shortest_high;
    real shortest_low;
    if (finished)
      return;
    finished = 1;

    shortest_high = 1.0e9;
    shortest_low = 1.0e9;
    for (int index = 1; index <= SWITCHES; index++) begin
      note($sformatf("switch %0d: %0d phases, shortest high %0.4f ns, shortest low %0.4f ns, longest low %0.1f ns; writes %0d ahead of it, %0d during it%s",
                     index, switch_phases[index], switch_high[index], switch_low[index], switch_longest_low[index],
                     writes_before[index], writes_during[index],
                     (queue_held[index] < 0) ? "" : $sformatf(", QUEUE %0d with the new clock held", queue_held[index])));
      if (switch_high[index] < shortest_high)
        shortest_high = switch_high[index];
      if (switch_low[index] < shortest_low)
        shortest_low = switch_low[index];
    end
    note($sformatf("steady clk_a: %0d phases, high %0.4f to %0.4f ns, low %0.4f to %0.4f ns", steady_phases[STEADY_A],
                   steady_high_min[STEADY_A], steady_high_max[STEADY_A], steady_low_min[STEADY_A], steady_low_max[STEADY_A]));
    note($sformatf("port registers: mean clock arrival %0.4f ns after clk_a, %0.4f ns after clk_b; ports sampled and driven %0.4f and %0.4f ns after the pad edge",
                   clock_arrival[0], clock_arrival[1], clock_arrival[0] + period_a / 2.0, clock_arrival[1] + period_b / 2.0));
    note($sformatf("steady clk_b: %0d phases, high %0.4f to %0.4f ns, low %0.4f to %0.4f ns", steady_phases[STEADY_B],
                   steady_high_min[STEADY_B], steady_high_max[STEADY_B], steady_low_min[STEADY_B], steady_low_max[STEADY_B]));

    // Every write answered 0x01 is counted in the model as applied or, under COMMIT, as dropped.
    sent = applied_high + dropped_writes;
    applied = 16'hxxxx;
    if (!fatal_pending && checks_on) begin
      read_register(REG_APPLIED, applied);
      if (applied !== 16'(applied_high))
        error($sformatf("APPLIED %0d at the end, %0d writes accepted", applied, applied_high));
    end
    lost = $isunknown(applied) ? sent : sent - dropped_writes - int'(applied);
    if (switch_phases[SWITCHES] == 0)
      error("the run did not reach the switch back to A");
    if (steady_phases[STEADY_A] == 0 || steady_phases[STEADY_B] == 0)
      error("no steady phase measured on one of the clocks");
    if (clock_arrival[0] < 0.0 || clock_arrival[1] < 0.0)
      error("no clock arrival measured at the port registers on one of the clocks");

    figures = $sformatf({"%s%s: shortest phase through the switch to B high %0.4f low %0.4f ns, to A high %0.4f low %0.4f ns, ",
                         "steady clk_a high %0.4f low %0.4f ns, %0d phases under %0.4f ns, ",
                         "writes sent %0d applied %0d lost %0d, read-back %0d of %0d wrong, ",
                         "codewords %0d of 3 decoded, bench mismatches %0d"},
                        view, (corner == "") ? "" : {" ", corner}, switch_high[1], switch_low[1], switch_high[2],
                        switch_low[2], steady_high_min[STEADY_A], steady_low_min[STEADY_A], short_phases, MIN_PULSE,
                        sent, $isunknown(applied) ? -1 : int'(applied), lost, readback_errors, readback_checked,
                        decoded_count(), errors);
    if (errors == 0 && short_phases == 0 && readback_errors == 0 && lost == 0 && decoded_count() == 3) begin
      $display("SWITCHOVER PASS %s", figures);
    end else begin
      if (errors > 0)
        $display("[%s] first bench mismatch at %s", now(), first_error);
      $display("SWITCHOVER FAIL %s", figures);
      $error("switch-over failed");
    end
    $finish(0);
  endtask

  // WATCHDOG
  initial begin
    @(bench_go);
    #(watchdog_ns);
    fatal($sformatf("watchdog: still running after %0.0f ns", watchdog_ns));
  end

  // MAIN
  initial begin
    string period_text;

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
    readback_checked = 0;
    readback_errors = 0;
    for (int index = 1; index <= SWITCHES; index++) begin
      writes_before[index] = 0;
      writes_during[index] = 0;
      queue_held[index] = 0;
    end
    init_cases();
    init_ports();
    init_ring();
    init_phases();

    test_name = "switchover";
    view = "rtl";
    void'($value$plusargs("view=%s", view));
    corner = "";
    void'($value$plusargs("corner=%s", corner));
    port_arrival = 0.0;
    arrival_sum = 0.0;
    arrivals = 0;
    clock_arrival[0] = -1.0;
    clock_arrival[1] = -1.0;
    RING_SAMPLE = 1.0;
    RING_DRIVE = 2.0;
    if (view == "netlist") begin
      RING_SAMPLE = 8.0;
      RING_DRIVE = 12.0;
    end else if (view != "rtl") begin
      $display("SWITCHOVER FAIL unknown view %s", view);
      $finish(0);
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    period_a = 9.009;
    if ($value$plusargs("period_ns=%s", period_text))
      period_a = period_text.atoreal();
    period_b = 10.417;
    period_ring = 40.0;
    period_scan = 20.0;
    PORT_SKEW = period_a / 2.0;
    random_state = 32'h9E3779B9 ^ (seed * 32'h01000193) ^ 32'h5BD1E995;
    if (random_state == 0)
      random_state = 32'h1;
    repeat (4)
      void'(random_word());

    phase_a = 0.5 + random_below(8000) / 1000.0;
    phase_b = 0.5 + random_below(9000) / 1000.0;
    phase_ring = 0.5 + random_below(38000) / 1000.0;
    phase_scan = 0.5 + random_below(18000) / 1000.0;
    watchdog_ns = 1500000.0;
    $display("[%s] switchover view %s %s seed %0d clk_a %0.3f ns clk_b %0.3f ns phases %0.3f %0.3f %0.3f ns",
             now(), view, corner, seed, period_a, period_b, phase_a, phase_b, phase_ring);
    agent_hold = 0;
    queued_case = -1;
    queued_codeword = 0;
    long_gap_permille = 0;
    test_done = 0;
    begin
      int case_id;
      load_case("workload", case_id);
    end

    #(0.1);
    -> bench_go;
    run_switchover();
    finish_run();
  end

endmodule
