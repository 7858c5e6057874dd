  // RESETS
  int queued_case;                       // configuration of the last codeword queued, -1 for reset values
  int queued_codeword;
  int standard_case;

  task automatic on_core_reset();
    flush_traffic();
    reset_register_model();
    status_pinned = 1;
    ports_closed_expected = 1;
    closed_reported = 0;
    withdraw_ok = 1;
    idle_ports = 0;
    expect_clock = CLOCK_A;
    use_b = 0;
    queued_case = -1;
    queued_codeword = 0;
  endtask

  task automatic pulse_core_reset(input real width);
    core_fall_time = $realtime;
    rst_core_n = 1'b0;
    core_reset_count++;
    snapshot_seen = 0;
    on_core_reset();
    #(width);
    rst_core_n = 1'b1;
  endtask

  task automatic ring_reset_low();
    ring_fall_time = $realtime;
    rst_ring_n = 1'b0;
    ring_reset_count++;
    snapshot_seen = 0;
    applied_low = applied_floor;
  endtask

  task automatic pulse_ring_reset(input real width);
    ring_reset_low();
    #(width);
    rst_ring_n = 1'b1;
  endtask

  task automatic wait_ring_ready();
    logic [15:0] value;
    read_register(REG_ID, value);
  endtask

  // From a random start a synchronized reset can already sit low, so its assertion makes no edge and the
  // registers behind it keep their start values until clk_core runs. The first pulse settles every
  // synchronizer, and outputs are judged from the second pulse on.
  task automatic startup();
    #(0.5 + random_below(5000) / 1000.0);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #(RESET_MIN);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    #(6.0 * period_ring + random_below(9000) / 1000.0);

    core_fall_time = $realtime;
    ring_fall_time = $realtime;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    core_reset_count++;
    ring_reset_count++;
    on_core_reset();
    checks_on = 1;
    #(RESET_MIN + random_below(40000) / 1000.0);
    if (random_percent(50)) begin
      rst_ring_n = 1'b1;
      #(random_below(20000) / 1000.0);
      rst_core_n = 1'b1;
    end else begin
      rst_core_n = 1'b1;
      #(random_below(20000) / 1000.0);
      rst_ring_n = 1'b1;
    end
    events_on = 1;
    wait_ring_ready();
  endtask

  // TRAFFIC
  function automatic bit config_is_default(input int case_id, input int codeword);
    for (int entry = 0; entry < 16; entry++)
      if (cw_table[case_id][codeword][entry] !== default_table[entry])
        return 0;
    return cw_gains[case_id][codeword] === DEFAULT_GAINS && cw_iterations[case_id][codeword] === DEFAULT_ITERATIONS;
  endfunction

  // Queues codewords for the input port and their expected results; a codeword whose configuration differs
  // from the one before it has its last symbol held until the agent has programmed it.
  task automatic stream(input int case_id, input int first, input int count);
    int index;
    int decode;
    bit programmed;
    for (int codeword = first; codeword < first + count; codeword++) begin
      if (queued_case < 0)
        programmed = !config_is_default(case_id, codeword);
      else
        programmed = !configs_equal(case_id, codeword, queued_case, queued_codeword);
      add_feed(FEED_CODEWORD, case_id, codeword, SYMBOLS, 1, programmed ? SYMBOLS - 1 : -1, programmed, index);
      add_decode(case_id, codeword, decode);
      queued_case = case_id;
      queued_codeword = codeword;
    end
  endtask

  task automatic open_ports();
    apr_junk = 0;
    repeat (3)
      @(posedge clk_tb);
    ports_closed_expected = 0;
    closed_reported = 0;
    write_until_done(REG_PORTS, 16'h0001);
    withdraw_ok = 0;
    expect_clock = scan_phase ? CLOCK_SCAN : mode_model;
  endtask

  task automatic wait_decoded(input int count, input string where);
    realtime deadline;
    deadline = $realtime + 300000.0 * (count - decoded_count() + 1) *
               (1.0 + (cnt_gap_percent + apr_gap_percent + ext_stall_percent) / 20.0);
    while (decoded_count() < count) begin
      @(posedge clk_ring_tb);
      if ($realtime > deadline)
        fatal($sformatf("%s: %0d codewords decoded, waiting for %0d", where, decoded_count(), count));
    end
  endtask

  task automatic wait_feed(input int index, input int words);
    realtime deadline;
    deadline = $realtime + 200000.0;
    while (feed_taken[index] < words) begin
      @(posedge clk_ring_tb);
      if ($realtime > deadline)
        fatal($sformatf("feed item %0d stuck at %0d words", index, feed_taken[index]));
    end
  endtask

  task automatic wait_ext(input int decode, input int pass, input int word);
    realtime deadline;
    deadline = $realtime + 300000.0;
    while (!(ext_decode > decode || (ext_decode == decode && (ext_pass > pass || (ext_pass == pass && ext_word >= word))))) begin
      @(posedge clk_tb);
      if ($realtime > deadline)
        fatal($sformatf("ext never reached codeword %0d iteration %0d word %0d", decode, pass, word));
    end
  endtask

  task automatic wait_apr(input int decode, input int pass, input int word);
    realtime deadline;
    bit reached;
    deadline = $realtime + 300000.0;
    reached = 0;
    while (!reached) begin
      for (int index = 0; index < pass_tail; index++)
        if (pass_decode[index] == decode && pass_number[index] == pass)
          reached = pass_head > index || (pass_head == index && pass_word >= word);
      if (!reached) begin
        @(posedge clk_tb);
        if ($realtime > deadline)
          fatal($sformatf("apr never reached codeword %0d iteration %0d word %0d", decode, pass, word));
      end
    end
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count)
      @(posedge clk_tb);
  endtask

  task automatic set_stalls(input int percent, input int longest);
    cnt_gap_percent = percent;
    apr_gap_percent = percent;
    ext_stall_percent = percent;
    gap_longest = longest;
    edge_stalls = percent > 0;
    apr_late_percent = (percent > 0) ? 50 : 0;
  endtask

  // Core reset with the recovery codewords queued while it is asserted, so count and a priori words are
  // offered from the first cycle after it ends; the ring write follows in the first clk_ring cycle.
  task automatic core_reset_and_recover(input real width, input int case_id, input int count, input bit inside_checks);
    logic [15:0] value;
    logic [7:0] response;
    int answered;
    bit reads_first;
    agent_hold = 1;
    reads_first = random_percent(50);
    fork
      pulse_core_reset(width);
      begin
        #(0.1);
        stream(case_id, 0, count);
        apr_junk = 1;
        if (inside_checks) begin
          repeat (3)
            @(posedge clk_ring_tb);
          ring_read(REG_STATUS, value, response);
          ring_read(REG_APPLIED, value, response);
          ring_write(REG_TABLE, {8'hFF, default_table[0]}, response);
        end
      end
    join

    // A train of STATUS reads right after the release catches a snapshot left from before the reset.
    if (reads_first)
      read_burst(REG_STATUS, 8, answered);
    ring_write(REG_TABLE, {8'hFF, default_table[0]}, response);
    note($sformatf("write in the first free ring cycle after core reset answered %h", response));
    if (!reads_first)
      read_burst(REG_STATUS, 8, answered);
    wait_core_cycles(40);
    wait_status(8'h2F, 8'h01, 20, "after core reset", value);
    confirm_applied("after core reset");
    agent_hold = 0;
    open_ports();
  endtask

  // RESTART ON A STEPPED CLK_A
  // Two rising edges release the clk_a synchronizer, two falling edges pass the A enable, and only then
  // does clk_core start, whose own synchronizer takes two more edges. So no status snapshot can leave the
  // core before the sixth rising edge of clk_a after a core reset, and a core whose clock ran on through
  // the reset answers sooner.
  localparam int RESTART_EDGES = 6;
  localparam int RESTART_EDGES_MOST = 12;

  task automatic step_clock_a();
    hold_a = 0;
    wait (clk_a === 1'b1);
    hold_a = 1;
    wait (clk_a === 1'b0);
  endtask

  task automatic restart_stepped();
    logic [15:0] value;
    logic [7:0] response;
    int tries;
    int first_answer;
    agent_hold = 1;
    hold_a = 1;
    #(2.0 * period_a);
    note("core reset with clk_a stopped");
    pulse_core_reset(RESET_MIN);

    // the node must see the release before the clock moves
    response = RESP_DONE;
    for (tries = 0; tries < 8 && response !== RESP_RETRY; tries++)
      ring_read(REG_STATUS, value, response);
    if (response !== RESP_RETRY)
      error($sformatf("STATUS answered %h (%h) with clk_a stopped since the core reset", response, value));

    // one clk_a period at a time, with the ring given time to mirror any snapshot in between
    first_answer = 0;
    for (int edges = 1; edges <= RESTART_EDGES_MOST && first_answer == 0; edges++) begin
      step_clock_a();
      repeat (4)
        @(posedge clk_ring_tb);
      ring_read(REG_STATUS, value, response);
      if (response === RESP_DONE)
        first_answer = edges;
    end
    if (first_answer == 0)
      error($sformatf("STATUS still unanswered %0d clk_a edges after a core reset", RESTART_EDGES_MOST));
    else if (first_answer < RESTART_EDGES)
      error($sformatf("STATUS answered after %0d clk_a edges of a restart, the core clock cannot run before %0d",
                      first_answer, RESTART_EDGES));
    note($sformatf("first STATUS answer %0d clk_a edges after the core reset", first_answer));

    hold_a = 0;
    wait_status(8'h2F, 8'h01, 20, "after a stepped restart", value);
    confirm_applied("after a stepped restart");
    agent_hold = 0;
    open_ports();
  endtask

  // IDLE REPORTS ON A STEPPED CLK_A
  // With clk_a stepped and STATUS read after every edge, a value that differs from the one read after the
  // edge before was taken at the edge just made, and must not report the core idle if that edge moved a
  // word. PORTS is closed and reopened in each round while one port offers a junk word on every other
  // edge. A round lasts an odd number of edges, so the closing edge meets each offer phase and, over ten
  // rounds, each phase of the snapshot handshake.
  localparam int IDLE_ROUNDS = 10;
  localparam int CLOSE_EDGES = 12;
  localparam int OPEN_EDGES = 10;

  task automatic step_and_wait(input int ring_cycles);
    step_clock_a();
    repeat (ring_cycles)
      @(posedge clk_ring_tb);
  endtask

  task automatic offer_junk(input bit count_port, input bit offer);
    if (count_port) begin
      cnt_valid = offer;
      cnt_first = 1'b0;
      cnt_data = random_wide();
    end else begin
      apr_valid = offer;
      apr_first = 1'b0;
      apr_data = {random_byte(), random_byte(), random_wide()};
    end
  endtask

  task automatic idle_reports_stepped(input bit count_port, input string where);
    logic [15:0] value;
    logic [15:0] previous;
    logic [7:0] response;
    bit known;
    int judged;
    judged = 0;
    for (int round = 0; round < IDLE_ROUNDS; round++) begin
      known = 0;
      ring_write(REG_PORTS, 16'h0000, response);
      if (response !== RESP_DONE)
        error($sformatf("%s: PORTS 0 answered %h", where, response));
      for (int edges = 0; edges < CLOSE_EDGES; edges++) begin
        offer_junk(count_port, core_cycle % 2 == 1);
        step_and_wait(4);
        ring_read(REG_STATUS, value, response);
        if (response === RESP_DONE) begin
          if (known && value !== previous) begin
            judged++;
            if (value[0] && direct_transfer_cycle == core_cycle)
              error($sformatf("%s: STATUS %h reports the core idle, taken at the edge of a transfer", where, value));
          end
          previous = value;
        end
        known = response === RESP_DONE;
      end
      offer_junk(count_port, 1'b0);
      if (cnt_ready !== 1'b0 || apr_ready !== 1'b0)
        error($sformatf("%s: ports still open %0d clk_a edges after PORTS 0", where, CLOSE_EDGES));
      ring_write(REG_PORTS, 16'h0001, response);
      if (response !== RESP_DONE)
        error($sformatf("%s: PORTS 1 answered %h", where, response));
      repeat (OPEN_EDGES + 1)
        step_and_wait(5);
      if ((count_port ? cnt_ready : apr_ready) !== 1'b1)
        error($sformatf("%s: port not open again %0d clk_a edges after PORTS 1", where, OPEN_EDGES));
    end
    note($sformatf("%s: %0d new snapshots judged on a stepped clk_a", where, judged));
    if (judged < IDLE_ROUNDS)
      error($sformatf("%s: only %0d new snapshots seen on a stepped clk_a", where, judged));
  endtask

  // The count port is ready on an empty bank, and three a priori words fill their buffer so that only the
  // count port can hold the core busy.
  task automatic idle_reports_count();
    int taken;
    agent_hold = 1;
    hold_a = 1;
    #(2.0 * period_a);
    direct_ports = 1;
    taken = 0;
    for (int edges = 0; edges < 20 && taken < 3; edges++) begin
      apr_valid = apr_ready;
      apr_first = taken == 0;
      apr_data = {random_byte(), random_byte(), random_wide()};
      step_and_wait(1);
      if (direct_transfer_cycle == core_cycle)
        taken++;
    end
    apr_valid = 1'b0;
    apr_first = 1'b0;
    repeat (4)
      step_and_wait(1);
    if (taken != 3 || apr_ready !== 1'b0 || cnt_ready !== 1'b1)
      fatal($sformatf("idle reports: %0d a priori words taken, apr_ready %b cnt_ready %b", taken, apr_ready,
                      cnt_ready));
    idle_reports_stepped(1, "idle reports, count port");
    direct_ports = 0;
    hold_a = 0;
    agent_hold = 0;
  endtask

  // The lanes wait for a priori words in the second iteration while the next codeword fills the other bank,
  // so only the a priori port can hold the core busy. Junk words without apr_first are dropped.
  task automatic idle_reports_apr(input int case_id);
    apr_withheld = 1;
    stream(case_id, 0, 2);
    wait_feed(feed_tail - 1, SYMBOLS);
    wait_ext(0, 2, 0);
    wait_core_cycles(20);
    if (cnt_ready !== 1'b0 || apr_ready !== 1'b1 || ext_valid !== 1'b0)
      fatal($sformatf("idle reports: cnt_ready %b apr_ready %b ext_valid %b with both banks busy", cnt_ready, apr_ready,
                      ext_valid));
    hold_a = 1;
    #(2.0 * period_a);
    direct_ports = 1;
    idle_reports_stepped(0, "idle reports, a priori port");
    direct_ports = 0;
    hold_a = 0;
    apr_withheld = 0;
  endtask

  // CLOCK SWITCH
  // The bench idles its side of every handshake around the MODE write and moves its own port clock only
  // once the core reports the switch done, idle and with the ports closed.
  task automatic follow_switch(input string where);
    logic [15:0] value;
    wait_status(8'h2F, (mode_model == CLOCK_B) ? 8'h09 : 8'h01, 40, where, value);
    ports_closed_expected = 1;
    closed_reported = 0;
    idle_ports = 1;
    wait_core_cycles(3);
    while (clk_a === 1'b1 || clk_b === 1'b1)
      #(0.05);
    use_b = (mode_model == CLOCK_B);
    cnt_ready_seen = 1'b0;
    apr_ready_seen = 1'b0;
    ext_valid_seen = 1'b0;
    tc_valid_seen = 1'b0;
    idle_ports = 0;
  endtask

  task automatic start_switch(input int target, input bit idle_first);
    withdraw_ok = 1;
    expect_clock = CLOCK_EITHER;
    if (idle_first) begin
      idle_ports = 1;
      wait_core_cycles(2);
    end
    write_until_done(REG_MODE, 16'(target));
    idle_ports = 1;
  endtask

  // A switch with writes queued behind the MODE write; expect_withdrawal asks for an ext word to be waiting.
  task automatic do_switch(input int target, input bit expect_withdrawal, input string where);
    int withdrawn_before;
    logic [7:0] response;
    withdrawn_before = withdrawn_count;
    start_switch(target, expect_withdrawal || random_percent(50));
    for (int index = 0; index < 3; index++) begin
      ring_write(REG_TABLE + 7'd15, {{8{shadow_table[15][7]}}, shadow_table[15]}, response);
      if (response !== RESP_DONE)
        error($sformatf("%s: write during the switch answered %h", where, response));
    end
    follow_switch(where);
    confirm_applied(where);
    if (expect_withdrawal && withdrawn_count == withdrawn_before)
      error($sformatf("%s: no ext word was withdrawn although one was waiting", where));
    open_ports();
    note($sformatf("%s: clock %s selected, ports open", where, use_b ? "B" : "A"));
  endtask

  // SCAN CAPTURE
  // scan_mode only changes while both resets are asserted, because the test muxes switch the clock roots
  // with no regard to phase. In scan_mode every reset acts straight from its port.
  task automatic both_resets_low();
    events_on = 0;
    core_fall_time = $realtime;
    ring_fall_time = $realtime;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    core_reset_count++;
    ring_reset_count++;
    snapshot_seen = 0;
    on_core_reset();
    #(RESET_MIN);
  endtask

  task automatic set_scan_mode(input bit value);
    both_resets_low();
    scan_mode = value;
    scan_phase = value;
    expect_clock = value ? CLOCK_SCAN : CLOCK_A;
    #(RESET_MIN);
    @(negedge clk_scan);
    #(random_below(8000) / 1000.0);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    events_on = 1;
    wait_ring_ready();
  endtask

  // The node and the core run on clk_scan through the test muxes, whatever clk_ring, clk_a and MODE do.
  task automatic scan_capture(input int case_id);
    int index;
    logic [15:0] value;
    note("scan capture");
    set_scan_mode(1);
    wait_status(8'hFF, 8'h01, 20, "scan capture after reset", value);
    confirm_applied("scan capture after reset");

    // a short fill moves on clk_scan edges
    add_feed(FEED_CODEWORD, case_id, 0, 60, 1, -1, 0, index);
    open_ports();
    wait_feed(index, 60);
    wait_status(8'h60, 8'h60, 20, "scan capture fill", value);

    // MODE 1 leaves clk_core on clk_scan, so the switch completes and later writes land
    idle_ports = 1;
    withdraw_ok = 1;
    write_until_done(REG_MODE, 16'h0001);
    wait_status(8'h27, 8'h01, 40, "scan capture MODE 1", value);
    ports_closed_expected = 1;
    closed_reported = 0;
    confirm_applied("scan capture MODE 1");
    idle_ports = 0;
    add_feed(FEED_CODEWORD, case_id, 0, 40, 1, -1, 0, index);
    open_ports();
    wait_feed(index, 40);
    wait_status(8'h64, 8'h60, 20, "scan capture after MODE 1", value);
    if (events_scan == 0)
      error("no core port event on a clk_scan edge in scan capture");
    note($sformatf("scan capture: %0d port events on clk_scan", events_scan));
    set_scan_mode(0);
  endtask

  // END OF RUN
  task automatic final_checks();
    logic [15:0] value;
    logic [7:0] expected;
    wait_core_cycles(100);
    if (ext_decode != decode_tail || tc_decode != decode_tail)
      error($sformatf("run ended with %0d codewords queued, %0d with ext and %0d with tc", decode_tail, ext_decode, tc_decode));
    if (pass_head != pass_tail)
      error("a priori words left untaken");
    if (feed_head != feed_tail)
      error("count words left untaken");
    expected = 8'h20;
    expected[ST_CLOCK_B] = (mode_model == CLOCK_B);
    expected[ST_COMMIT] = commit_pending();
    wait_status(8'hFF, expected, 20, "end of run", value);
    check_status_steady(expected, "end of run");
    read_register(REG_QUEUE, value);
    if (value !== 16'h0000)
      error($sformatf("QUEUE %h at the end of the run", value));
    confirm_applied("end of run");
    note($sformatf("transfers: cnt %0d apr %0d (%0d without apr_first) ext %0d tc %0d (tc unchecked %0d); ext withdrawn %0d, re-offered %0d",
                   cnt_total, apr_total, apr_lead_taken, ext_total, tc_total, tc_unchecked, withdrawn_count, reoffered_count));
    note($sformatf("ring: lost messages %0d, retries %0d, dropped shadow writes %0d; port events on A %0d, on B %0d, closest %0.3f ns",
                   ring_lost, retry_seen, dropped_writes, events_a, events_b, min_event_gap));
  endtask

  // TESTS
  task automatic test_workload();
    int workload;
    startup();
    workload = find_case("workload");
    stream(workload, 0, case_codewords[workload]);
    open_ports();
    wait_decoded(decode_tail, "workload");
    final_checks();
    $display("FIGURE iteration_cycles %0d", iteration_cycles_max);
    $display("FIGURE engines %0d", ENGINES);
    $display("FIGURE tc_after_last_ext %0d", tc_latency_max);
    if (iteration_cycles_max == 0 || iteration_cycles_max > 2000)
      error($sformatf("iteration takes %0d cycles, the limit is 2000", iteration_cycles_max));

    // The last decision leaves the lanes with the last extrinsic word, which needs at least one more cycle
    // to reach its port, so the 8-cycle bound on tc_valid holds here too.
    if (tc_latency_max > 8)
      error($sformatf("tc_valid %0d cycles after the last extrinsic word, the limit is 8", tc_latency_max));
  endtask

  // Two cases in turn, with a core reset between them and a new stall profile for each.
  task automatic test_stalls();
    int case_id;
    startup();
    for (int round = 0; round < 2; round++) begin
      case_id = find_case(((seed + round) % 2 == 1) ? "workload" : "retable");
      set_stalls(random_range(8, 30) + 20 * round, random_range(2, 12));
      long_gap_permille = 2 + 6 * round;
      apr_lead_most = round;
      note($sformatf("%s with stalls at %0d%%, up to %0d cycles", case_name[case_id], cnt_gap_percent, gap_longest));
      if (round > 0)
        core_reset_and_recover(RESET_MIN, case_id, case_codewords[case_id], 0);
      else begin
        stream(case_id, 0, case_codewords[case_id]);
        open_ports();
      end
      wait_decoded(decode_tail, "stalls");
    end
    final_checks();
  endtask

  task automatic test_reset_core();
    int workload;
    int retable;
    int standard;
    int item;
    startup();
    workload = find_case("workload");
    retable = find_case("retable");
    standard = find_case("default");

    // long reset during the first fill, checked from inside
    stream(workload, 0, 2);
    open_ports();
    wait_feed(0, random_range(200, 3000));
    #(random_below(9000) / 1000.0);
    note("core reset during fill, 800 ns");
    core_reset_and_recover(800.0 + random_below(50), retable, 2, 1);

    // minimum reset in a forward pass
    wait_decoded(1, "first recovery");
    wait_apr(1, 2, random_range(50, 900));
    #(random_below(9000) / 1000.0);
    note("core reset during a forward pass");
    core_reset_and_recover(RESET_MIN, workload, 2, 0);

    // minimum reset in a backward pass
    wait_decoded(1, "second recovery");
    wait_ext(1, random_range(1, 3), random_range(20, 920));
    #(random_below(9000) / 1000.0);
    note("core reset during a backward pass");
    core_reset_and_recover(RESET_MIN, standard, 1, 0);

    // minimum reset during a fill behind a decoded codeword
    wait_decoded(1, "third recovery");
    stream(workload, 1, 1);
    item = feed_tail - 1;
    wait_feed(item, random_range(100, 3600));
    #(random_below(9000) / 1000.0);
    note("core reset during fill");
    core_reset_and_recover(RESET_MIN, standard, 1, 0);
    wait_decoded(1, "last recovery");
    idle_reports_count();
    restart_stepped();
    idle_reports_apr(retable);
    wait_decoded(2, "after the idle reports");
    final_checks();
  endtask

  task automatic test_reset_ring();
    int workload;
    logic [15:0] value;
    logic [7:0] response;
    bit lost;
    int applied_before;
    startup();
    workload = find_case("workload");
    stream(workload, 0, 2);
    open_ports();
    wait_ext(0, 1, random_range(50, 400));

    // after an odd and an even number of applied writes
    for (int parity = 1; parity >= 0; parity--) begin
      confirm_applied("ahead of a ring reset");
      if (applied_low % 2 != parity) begin
        write_until_done(REG_PORTS, 16'h0001);
        confirm_applied("ahead of a ring reset");
      end
      wait_core_cycles(random_range(10, 900));
      #(random_below(40000) / 1000.0);
      note($sformatf("ring reset after %0d applied writes", applied_low));
      pulse_ring_reset(RESET_MIN);
      ring_write(REG_PORTS, 16'h0001, response);
      note($sformatf("write in the first ring cycle after ring reset answered %h", response));
      wait_ring_ready();
      confirm_applied("after ring reset");
      wait_status(8'h2E, 8'h20, 20, "after ring reset", value);
    end

    // writes still queued: the core clock is stopped while they are sent
    hold_a = 1;
    #(2.0 * period_a);
    applied_before = applied_low;
    for (int index = 0; index < 3; index++)
      write_until_done(REG_PORTS, 16'h0001);
    read_register(REG_QUEUE, value);
    if (value !== 16'd3 && value !== 16'd2)
      error($sformatf("QUEUE %0d with three writes waiting for a stopped core", value));
    note("ring reset with three writes queued");
    fork
      pulse_ring_reset(RESET_MIN);
      begin
        #(random_below(20000) / 1000.0);
        hold_a = 0;
      end
    join
    wait_ring_ready();
    confirm_applied("ring reset with queued writes");
    note($sformatf("%0d of 3 queued writes landed", applied_low - applied_before));
    read_register(REG_QUEUE, value);
    if (value !== 16'd0)
      error($sformatf("QUEUE %0d after ring reset", value));
    wait_status(8'h2E, 8'h20, 20, "after ring reset with queued writes", value);

    // ring reset in the middle of a read and of a write
    fork
      ring_message({1'b0, REG_STATUS}, 8'h00, 8'h00, 4, response, lost);
      begin
        @(posedge clk_ring_tb);
        #(RING_DRIVE + 40.0 + random_below(80));
        pulse_ring_reset(RESET_MIN);
      end
    join
    fork
      ring_write(REG_PORTS, 16'h0001, response);
      begin
        @(posedge clk_ring_tb);
        #(RING_DRIVE + 40.0 + random_below(100));
        pulse_ring_reset(RESET_MIN);
      end
    join
    wait_ring_ready();
    confirm_applied("ring reset during messages");
    wait_status(8'h2E, 8'h20, 20, "after ring reset during messages", value);

    // A read whose byte 0 passes at the first clk_ring edge after release finds the node still in reset.
    agent_hold = 1;
    while (ring_busy)
      @(posedge clk_ring_tb);
    ring_reset_low();
    #(RESET_MIN);
    @(posedge clk_ring_tb);
    fork
      ring_read(REG_ID, value, response);
      begin
        @(posedge clk_ring_tb);
        #(RING_DRIVE + 3.0 + random_below(30000) / 1000.0);
        rst_ring_n = 1'b1;
      end
    join
    agent_hold = 0;
    wait_ring_ready();
    confirm_applied("read at the release of a ring reset");

    wait_decoded(2, "reset_ring");
    final_checks();
  endtask

  task automatic test_reset_both();
    int standard;
    int workload;
    int answered;
    logic [15:0] value;
    logic [7:0] response;
    real stagger;
    startup();
    standard = find_case("default");
    workload = find_case("workload");
    stream(workload, 0, 1);
    open_ports();

    for (int round = 0; round < 6; round++) begin
      // random start state: fill, forward pass or backward pass
      case (random_below(3))
        0: wait_feed(0, random_range(300, 3700));
        1: wait_apr(0, 2, random_range(10, 930));
        default: wait_ext(0, random_range(1, 2), random_range(10, 930));
      endcase
      #(random_below(9000) / 1000.0);
      stagger = 10.0 + random_below(140000) / 1000.0;
      note($sformatf("both resets, order %0d, stagger %0.3f ns", round % 3, stagger));
      agent_hold = 1;
      fork
        begin
          if (round % 3 == 2)
            #(stagger);
          pulse_core_reset(RESET_MIN);
        end
        begin
          if (round % 3 == 1)
            #(stagger);
          pulse_ring_reset(RESET_MIN);
        end
        begin
          ring_read(REG_STATUS, value, response);
        end
        begin
          wait (rst_core_n === 1'b0);
          #(0.1);
          stream((round == 5) ? standard : workload, 0, 1);
          apr_junk = 1;
        end
      join
      read_burst(REG_STATUS, 6, answered);
      wait_ring_ready();
      wait_status(8'h3F, 8'h01, 20, "after both resets", value);
      confirm_applied("after both resets");
      agent_hold = 0;
      open_ports();
    end
    wait_decoded(1, "reset_both");
    final_checks();
  endtask

  task automatic test_ring();
    int retable;
    int item;
    int accepted;
    int retries;
    logic [15:0] value;
    logic [7:0] response;
    bit lost;
    startup();
    retable = find_case("retable");
    ring_idle_random = 1;
    program_stopped = 1;

    // registers after reset
    wait_status(8'hFF, 8'h01, 20, "after reset", value);
    confirm_applied("after reset");
    read_register(REG_QUEUE, value);
    if (value !== 16'h0000)
      error($sformatf("QUEUE %h after reset", value));

    // bad addresses and wrong directions
    ring_read(7'h05, value, response);
    ring_read(7'h7F, value, response);
    ring_read(REG_TABLE + 7'd3, value, response);
    ring_read(REG_PORTS, value, response);
    ring_read(REG_MODE, value, response);
    ring_write(REG_ID, 16'h1234, response);
    ring_write(REG_STATUS, 16'h00FF, response);
    ring_write(REG_QUEUE, 16'h0007, response);
    ring_write(7'h23, 16'h0001, response);
    ring_write(7'h40, 16'h0001, response);
    ring_write(7'h7F, 16'hFFFF, response);

    // messages cut short by an early start
    ring_message({1'b1, REG_PORTS}, 8'h01, 8'h00, 3, response, lost);
    ring_read(REG_ID, value, response);
    ring_message({1'b1, REG_ITERATIONS}, 8'h07, 8'h00, 2, response, lost);
    ring_message({1'b0, REG_APPLIED}, 8'h00, 8'h00, 1, response, lost);
    ring_read(REG_ID, value, response);
    confirm_applied("after bad addresses and short messages");
    wait_status(8'hFF, 8'h01, 4, "after bad addresses and short messages", value);

    // programming lands in the middle of a pass; the next codeword takes it
    agent_delay_words = random_range(100, 700);
    stream(retable, 0, 2);
    item = 1;
    open_ports();
    wait_ext(0, 1, 1);
    wait_status(8'h80, 8'h80, 10, "while decoding", value);
    while (feed_hold[item] >= 0)
      @(posedge clk_ring_tb);
    note($sformatf("codeword 1 programmed during codeword 0, ext word %0d", ext_total));
    wait_status(8'h10, 8'h10, 10, "COMMIT pending", value);

    // shadow writes while COMMIT is pending are dropped
    ring_write(REG_TABLE + 7'd5, 16'h007F, response);
    if (response !== RESP_DONE)
      error($sformatf("shadow write answered %h", response));
    ring_write(REG_GAINS, 16'h00FF, response);
    ring_write(REG_ITERATIONS, 16'h0009, response);
    confirm_applied("shadow writes while COMMIT pending");

    // full queue: stop the core clock and send writes
    hold_a = 1;
    #(2.0 * period_a);
    retry_expected = 1;
    accepted = 0;
    retries = 0;
    for (int index = 0; index < 7; index++) begin
      ring_write(REG_PORTS, 16'h0001, response);
      if (response === RESP_DONE) begin
        accepted++;
        if (retries > 0)
          error("write accepted after the queue had answered retry");
      end else
        retries++;
    end
    read_register(REG_QUEUE, value);
    note($sformatf("queue full after %0d writes, QUEUE reads %0d", accepted, value));
    if (accepted < 4 || accepted > 5)
      error($sformatf("%0d writes accepted by a queue of four with the core stopped", accepted));
    if (value !== 16'd4)
      error($sformatf("QUEUE %0d when full", value));
    read_register(REG_ID, value);
    hold_a = 0;
    wait_core_cycles(2);
    retry_expected = 0;
    confirm_applied("after the full queue");
    read_register(REG_QUEUE, value);
    if (value !== 16'd0)
      error($sformatf("QUEUE %0d after the queue drained", value));

    // MODE of the running clock and COMMIT with bit 0 clear change nothing
    write_until_done(REG_MODE, 16'h0000);
    write_until_done(REG_COMMIT, 16'h0000);
    confirm_applied("MODE and COMMIT without effect");
    wait_status(8'h2E, 8'h20, 10, "MODE and COMMIT without effect", value);

    // PORTS 0 closes the ports in the middle of a pass
    withdraw_ok = 1;
    write_until_done(REG_PORTS, 16'h0000);
    wait_status(8'h20, 8'h00, 10, "PORTS 0", value);
    ports_closed_expected = 1;
    closed_reported = 0;
    wait_core_cycles(random_range(20, 300));
    open_ports();

    wait_decoded(2, "ring");
    final_checks();
  endtask

  task automatic test_switch();
    int workload;
    logic [15:0] value;
    startup();
    workload = find_case("workload");
    stream(workload, 0, 3);
    open_ports();

    // A to B in a backward pass, with an ext word waiting
    wait_ext(0, 2, random_range(100, 800));
    do_switch(CLOCK_B, 1, "switch to B");

    // ring reset in mode B leaves the mode alone
    wait_core_cycles(random_range(100, 1500));
    note("ring reset in mode B");
    pulse_ring_reset(RESET_MIN);
    wait_ring_ready();
    confirm_applied("ring reset in mode B");
    wait_status(8'h2E, 8'h28, 20, "ring reset in mode B", value);

    // a MODE write during a switch chains a second one, back to B
    wait_core_cycles(random_range(100, 600));
    start_switch(CLOCK_A, random_percent(50));
    write_until_done(REG_MODE, 16'h0001);
    follow_switch("switch to A and back");
    confirm_applied("switch to A and back");
    open_ports();
    note("switched to A and back to B");

    // B to A in a forward pass
    wait_apr(1, 2, random_range(100, 800));
    do_switch(CLOCK_A, 0, "switch to A");

    wait_decoded(3, "switch");
    final_checks();
    if (events_b == 0)
      error("no core port event on a clk_b edge while mode B ran");
    $display("FIGURE min_port_event_gap_ns %0.3f", min_event_gap);
  endtask

  // One point of a switch with a reset at a given offset from the start of the MODE message.
  task automatic switch_point(input int kind, input real offset);
    logic [15:0] value;
    logic [7:0] response;
    int answered;
    int target;
    int applied_before;
    int old_mode;
    confirm_applied("ahead of a switch point");
    old_mode = mode_model;
    target = (mode_model == CLOCK_A) ? CLOCK_B : CLOCK_A;
    applied_before = applied_low;
    withdraw_ok = 1;
    expect_clock = CLOCK_EITHER;
    idle_ports = 1;
    agent_hold = 1;
    fork
      ring_write(REG_MODE, 16'(target), response);
      begin
        @(posedge clk_ring_tb);
        #(RING_DRIVE + offset);
        case (kind)
          0: pulse_core_reset(RESET_MIN);
          1: pulse_ring_reset(RESET_MIN);
          default:
            fork
              pulse_core_reset(RESET_MIN);
              pulse_ring_reset(RESET_MIN);
            join
        endcase
      end
    join
    read_burst(REG_STATUS, 8, answered);
    wait_ring_ready();
    if (kind != 1) begin
      if (feed_head == feed_tail)
        stream(standard_case, 0, 1);
      wait_status(8'h2F, 8'h01, 20, "reset during switch", value);
      confirm_applied("reset during switch");
      agent_hold = 0;
      open_ports();
    end else begin
      confirm_applied("ring reset during switch");
      mode_model = (applied_low > applied_before) ? target : old_mode;
      if (mode_model != old_mode) begin
        follow_switch("ring reset during switch");
        open_ports();
      end else begin
        wait_status(8'h2E, (old_mode == CLOCK_B) ? 8'h28 : 8'h20, 20, "ring reset ahead of the switch", value);
        idle_ports = 0;
        withdraw_ok = 0;
        expect_clock = mode_model;
      end
      agent_hold = 0;
    end
    wait_core_cycles(20);
  endtask

  // The MODE message is decided 120 ns after its start and the switch ends some 150 ns later, so the
  // offsets sweep that window in steps shorter than a third of either clock period.
  task automatic test_switch_resets();
    real step;
    real first;
    int points;
    startup();
    standard_case = find_case("default");
    stream(standard_case, 0, 1);
    open_ports();
    step = 2.5;
    first = 60.0;
    points = 121;

    for (int kind = 0; kind < 3; kind++)
      for (int point = 0; point < ((kind == 2) ? points / 4 : points); point++) begin
        real offset;
        offset = (kind == 2) ? first + point * step * 4.0 + random_below(10000) / 1000.0 : first + point * step;
        if (kind == 0 && point % 2 == 1 && mode_model == CLOCK_A)
          do_switch(CLOCK_B, 0, "switch ahead of a reset");
        switch_point(kind, offset);
        if (kind == 1 && feed_head == feed_tail && decoded_count() == decode_tail)
          stream(standard_case, 0, 1);
      end
    note($sformatf("%0d switch points with a reset done", points * 2 + points / 4));

    // a clean codeword after the last reset, in mode B
    core_reset_and_recover(RESET_MIN, standard_case, 1, 0);
    do_switch(CLOCK_B, 0, "final switch to B");
    wait_decoded(1, "switch_resets");
    final_checks();
  endtask

  task automatic test_realign();
    int retable;
    int index;
    int decode;
    startup();
    retable = find_case("retable");
    set_stalls(5, 4);
    edge_stalls = 0;
    apr_lead_most = 3;
    add_feed(FEED_JUNK, 0, 0, 300, 0, -1, 0, index);
    add_feed(FEED_CODEWORD, retable, 0, 1234, 1, -1, 0, index);
    add_feed(FEED_CODEWORD, retable, 0, SYMBOLS - 1, 1, -1, 0, index);
    add_feed(FEED_CODEWORD, retable, 0, SYMBOLS, 1, SYMBOLS - 1, 1, index);
    add_decode(retable, 0, decode);
    add_feed(FEED_JUNK, 0, 0, 200, 0, -1, 0, index);
    add_feed(FEED_CODEWORD, retable, 1, 2000, 1, -1, 0, index);
    add_feed(FEED_CODEWORD, retable, 1, SYMBOLS, 1, SYMBOLS - 1, 1, index);
    add_decode(retable, 1, decode);
    queued_case = retable;
    queued_codeword = 1;
    open_ports();
    wait_decoded(2, "realign");
    final_checks();
  endtask

  task automatic test_default();
    int standard;
    int decode;
    logic [15:0] value;
    startup();
    standard = find_case("default");
    scan_capture(standard);

    // reset values, then a codeword with nothing programmed but PORTS
    wait_status(8'hFF, 8'h01, 20, "after reset", value);
    confirm_applied("after reset");
    read_register(REG_QUEUE, value);
    if (value !== 16'h0000)
      error($sformatf("QUEUE %h after reset", value));
    set_stalls(4, 6);
    stream(standard, 0, 1);
    open_ports();
    wait_decoded(1, "default");

    // ITERATIONS 0 runs one iteration, whose extrinsics are those of the first iteration
    write_until_done(REG_ITERATIONS, 16'h0000);
    write_until_done(REG_COMMIT, 16'h0001);
    confirm_applied("ITERATIONS 0");
    stream(standard, 0, 1);
    decode = decode_tail - 1;
    decode_passes[decode] = 1;
    decode_tc_known[decode] = 0;
    wait_decoded(2, "default with ITERATIONS 0");

    // back to the reset value
    write_until_done(REG_ITERATIONS, 16'h0002);
    write_until_done(REG_COMMIT, 16'h0001);
    confirm_applied("ITERATIONS 2");
    stream(standard, 0, 1);
    wait_decoded(3, "default again");
    final_checks();
  endtask

  task automatic test_noisy();
    int noisy;
    int standard;
    startup();
    noisy = find_case("noisy");
    standard = find_case("default");
    set_stalls(3, 3);
    stream(noisy, 0, 1);
    open_ports();
    wait_decoded(1, "noisy");

    // default codeword in mode B after a core reset
    core_reset_and_recover(RESET_MIN, standard, 1, 0);
    do_switch(CLOCK_B, 0, "switch to B");
    wait_decoded(1, "default in mode B");
    final_checks();
  endtask

  // PORTS CLOSED AS AN EXTRINSIC PASS ENDS
  // The lanes step while every port is quiet only between the last extrinsic word of a pass and the
  // first of the next, and only when the other bank already holds the next codeword and the a priori
  // buffer is full. Ports closed at the first edge of that window leave a lane step in flight. Six
  // workload codewords are queued. For each of codewords 0 to 4, as its third extrinsic pass nears its
  // end, clk_a stops and then steps one edge at a time, with STATUS read after each edge, and PORTS 0
  // is queued after shift + 1 edges. The stop point moves back by shift words and the write by shift
  // edges, so the ports close at the first edge of the window in every try, while the phase of the
  // core's STATUS snapshots (one in about five stepped edges) differs from try to try. Every codeword
  // must still decode bit-exact. A STATUS value that differs from the one read after the edge before
  // was taken at the edge just made; for each such value that reports the core idle, the bench keeps
  // the time of that edge in idle_snapshot_edge and counts it in idle_snapshots, so that a bench that
  // sees the inside of the block can judge it (tests/assertions). The ports alone cannot show the lane
  // step.
  localparam int WINDOW_TRIES = 5;
  localparam int WINDOW_PHASES = 5;
  localparam int WINDOW_LEAD = 8;
  localparam int WINDOW_EDGES = 16;

  realtime idle_snapshot_edge;
  int idle_snapshots;

  task automatic test_close_window();
    int workload;
    logic [15:0] value;
    logic [15:0] previous;
    logic [7:0] response;
    realtime edge_time;
    bit known;
    int shift;
    int snapshots_before;
    startup();
    workload = find_case("workload");
    stream(workload, 0, case_codewords[workload]);
    stream(workload, 0, case_codewords[workload]);
    open_ports();
    for (int tried = 0; tried < WINDOW_TRIES; tried++) begin
      shift = (2 + 3 * tried) % WINDOW_PHASES;
      wait_ext(tried, 2, SPAN - 1 - WINDOW_LEAD - shift);
      hold_a = 1;
      #(2.0 * period_a);
      known = 0;
      snapshots_before = idle_snapshots;
      for (int edges = 0; edges < shift + 1 + WINDOW_EDGES; edges++) begin
        if (edges == shift + 1) begin
          withdraw_ok = 1;
          ring_write(REG_PORTS, 16'h0000, response);
          if (response !== RESP_DONE)
            error($sformatf("close_window: PORTS 0 answered %h with clk_a stopped", response));
        end
        hold_a = 0;
        wait (clk_a === 1'b1);
        edge_time = $realtime;
        hold_a = 1;
        wait (clk_a === 1'b0);
        repeat (4)
          @(posedge clk_ring_tb);
        ring_read(REG_STATUS, value, response);
        if (response === RESP_DONE) begin
          if (known && value !== previous && value[0]) begin
            idle_snapshot_edge = edge_time;
            idle_snapshots++;
          end
          previous = value;
        end
        known = response === RESP_DONE;
      end
      if (idle_snapshots == snapshots_before)
        error($sformatf("close_window: no STATUS value read in try %0d reported the core idle", tried));
      hold_a = 0;
      wait_status(8'h20, 8'h00, 10, "close_window, PORTS 0", value);
      ports_closed_expected = 1;
      closed_reported = 0;
      wait_core_cycles(random_range(2, 20));
      open_ports();
    end
    wait_decoded(decode_tail, "close_window");
    final_checks();
  endtask

  function automatic real watchdog_for(input string name);
    case (name)
      "workload": return 1500000.0;
      "switch_resets": return 6000000.0;
      "stalls": return 8000000.0;
      default: return 4000000.0;
    endcase
  endfunction

  function automatic bit known_test(input string name);
    return name == "workload" || name == "stalls" || name == "reset_core" || name == "reset_ring" ||
           name == "reset_both" || name == "ring" || name == "switch" || name == "switch_resets" ||
           name == "realign" || name == "noisy" || name == "default" || name == "close_window";
  endfunction

  // Each test runs in a process of its own, which keeps the simulator's code for any one process small.
  event test_go;
  bit test_done;

  initial begin
    @(test_go);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "stalls") begin
      test_stalls();
      test_done = 1;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_done = 1;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "reset_ring") begin
      test_reset_ring();
      test_done = 1;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "reset_both") begin
      test_reset_both();
      test_done = 1;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "ring") begin
      test_ring();
      test_done = 1;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "switch") begin
      test_switch();
      test_done = 1;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "switch_resets") begin
      test_switch_resets();
      test_done = 1;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "realign") begin
      test_realign();
      test_done = 1;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "noisy") begin
      test_noisy();
      test_done = 1;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "default") begin
      test_default();
      test_done = 1;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "close_window") begin
      test_close_window();
      test_done = 1;
    end
  end
