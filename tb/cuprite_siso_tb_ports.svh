  // COUNT WORD FEED
  localparam int FEED_CODEWORD = 0;
  localparam int FEED_JUNK = 1;

  int feed_kind [QUEUE_DEPTH];
  int feed_case [QUEUE_DEPTH];
  int feed_codeword [QUEUE_DEPTH];
  int feed_length [QUEUE_DEPTH];
  bit feed_mark_first [QUEUE_DEPTH];
  int feed_hold [QUEUE_DEPTH];           // word index held back until cleared, -1 for none
  int feed_taken [QUEUE_DEPTH];
  bit feed_program [QUEUE_DEPTH];        // programmed by the configuration agent before the hold is cleared
  int feed_decode [QUEUE_DEPTH];
  int feed_full_before [QUEUE_DEPTH];
  int feed_head;
  int feed_tail;
  int feed_position;
  int feed_full_count;

  // EXPECTED DECODES
  int decode_case [QUEUE_DEPTH];
  int decode_codeword [QUEUE_DEPTH];
  bit decode_tc_known [QUEUE_DEPTH];
  int decode_passes [QUEUE_DEPTH];
  int decode_last_word_cycle [QUEUE_DEPTH];
  int decode_tail;
  int ext_decode;
  int ext_pass;
  int ext_word;
  int tc_decode;
  int tc_history_case;
  int tc_history_next;
  int swaps_seen;

  // A PRIORI PASSES
  int pass_decode [QUEUE_DEPTH];
  int pass_number [QUEUE_DEPTH];
  int pass_head;
  int pass_tail;
  int pass_word;
  bit pass_deferred;
  bit apr_offer_junk;
  bit apr_junk;
  int apr_lead_most;                     // words without apr_first offered ahead of a pass
  int apr_lead_left;
  int apr_lead_key;
  bit apr_offer_lead;
  int apr_lead_taken;

  // HANDSHAKE SAMPLES
  logic cnt_ready_seen;
  logic apr_ready_seen;
  logic ext_valid_seen;
  logic ext_first_seen;
  logic ext_last_seen;
  logic [95:0] ext_data_seen;
  logic tc_valid_seen;

  // STIMULUS POLICY
  int cnt_gap_percent;
  int apr_gap_percent;
  int ext_stall_percent;
  int apr_late_percent;
  int gap_longest;
  int long_gap_permille;
  bit edge_stalls;
  int cnt_gap_left;
  int apr_gap_left;
  int ext_stall_left;
  int cnt_edge_key;
  int apr_edge_key;
  int ext_edge_key;
  bit idle_ports;                        // bench side idles every handshake
  bit apr_withheld;                      // no a priori word offered
  bit direct_ports;                      // a test task drives the handshakes itself
  int direct_transfer_cycle;             // core cycle of the last transfer while driven directly

  // PORT STATE CHECKS
  bit ports_closed_expected;
  bit closed_reported;
  bit withdraw_ok;
  bit withdrawn_pending;
  logic [95:0] withdrawn_data;
  int withdrawn_count;
  int reoffered_count;

  // FIGURES
  int cnt_total;
  int apr_total;
  int ext_total;
  int tc_total;
  int tc_unchecked;
  int iteration_cycles_max;
  int last_first_cycle;
  int last_first_decode;
  int tc_latency_max;
  int last_progress_cycle;

  // PORT EVENTS
  realtime last_rise_a;
  realtime last_rise_b;
  realtime last_rise_scan;
  realtime last_event_time;
  realtime core_fall_time;
  real min_event_gap;
  int expect_clock;
  bit events_on;
  int events_a;
  int events_b;
  int events_scan;

  task automatic init_ports();
    flush_traffic();
    cnt_gap_percent = 0;
    apr_gap_percent = 0;
    ext_stall_percent = 0;
    apr_late_percent = 0;
    gap_longest = 1;
    long_gap_permille = 0;
    apr_lead_most = 0;
    apr_lead_taken = 0;
    edge_stalls = 0;
    idle_ports = 0;
    apr_withheld = 0;
    direct_ports = 0;
    direct_transfer_cycle = -1;
    ports_closed_expected = 0;
    closed_reported = 0;
    withdraw_ok = 1;
    withdrawn_count = 0;
    reoffered_count = 0;
    cnt_total = 0;
    apr_total = 0;
    ext_total = 0;
    tc_total = 0;
    tc_unchecked = 0;
    iteration_cycles_max = 0;
    last_progress_cycle = 0;
    tc_latency_max = -1000000;
    last_rise_a = -1.0;
    last_rise_b = -1.0;
    last_rise_scan = -1.0;
    last_event_time = -1.0;
    core_fall_time = -1.0;
    min_event_gap = 1.0e9;
    expect_clock = CLOCK_A;
    events_on = 0;
    events_a = 0;
    events_b = 0;
    events_scan = 0;
  endtask

  // Forgets all traffic, as a core reset does.
  task automatic flush_traffic();
    feed_head = 0;
    feed_tail = 0;
    feed_position = 0;
    feed_full_count = 0;
    decode_tail = 0;
    ext_decode = 0;
    ext_pass = 1;
    ext_word = 0;
    tc_decode = 0;
    tc_history_case = -1;
    tc_history_next = 0;
    swaps_seen = 0;
    pass_head = 0;
    pass_tail = 0;
    pass_word = 0;
    pass_deferred = 0;
    apr_offer_junk = 0;
    apr_junk = 0;
    apr_lead_left = 0;
    apr_lead_key = -1;
    apr_offer_lead = 0;
    cnt_valid = 1'b0;
    cnt_first = 1'b0;
    apr_valid = 1'b0;
    apr_first = 1'b0;
    cnt_ready_seen = 1'b0;
    apr_ready_seen = 1'b0;
    ext_valid_seen = 1'b0;
    ext_first_seen = 1'b0;
    ext_last_seen = 1'b0;
    ext_data_seen = 96'd0;
    tc_valid_seen = 1'b0;
    cnt_gap_left = 0;
    apr_gap_left = 0;
    ext_stall_left = 0;
    cnt_edge_key = -1;
    apr_edge_key = -1;
    ext_edge_key = -1;
    withdrawn_pending = 0;
    last_first_cycle = -1;
    last_first_decode = -1;
  endtask

  // QUEUES
  task automatic add_feed(input int kind, input int case_id, input int codeword, input int length, input bit mark_first,
                          input int hold, input bit programmed, output int index);
    if (feed_tail == QUEUE_DEPTH)
      fatal("feed queue overflow");
    index = feed_tail;
    feed_kind[index] = kind;
    feed_case[index] = case_id;
    feed_codeword[index] = codeword;
    feed_length[index] = length;
    feed_mark_first[index] = mark_first;
    feed_hold[index] = hold;
    feed_taken[index] = 0;
    feed_program[index] = programmed;
    feed_decode[index] = -1;
    feed_full_before[index] = feed_full_count;
    if (kind == FEED_CODEWORD && length == SYMBOLS && mark_first) begin
      feed_decode[index] = feed_full_count;
      feed_full_count++;
    end
    feed_tail++;
  endtask

  // Integrator history decides whether tc_phase of a codeword is known from the vectors.
  task automatic add_decode(input int case_id, input int codeword, output int index);
    if (decode_tail == QUEUE_DEPTH)
      fatal("decode queue overflow");
    index = decode_tail;
    decode_case[index] = case_id;
    decode_codeword[index] = codeword;
    decode_last_word_cycle[index] = -1;
    decode_passes[index] = passes(case_id, codeword);
    if ((tc_history_case == -1 && codeword == 0) || (tc_history_case == case_id && tc_history_next == codeword)) begin
      decode_tc_known[index] = 1;
      tc_history_case = case_id;
      tc_history_next = codeword + 1;
    end else begin
      decode_tc_known[index] = 0;
      tc_history_case = -2;
    end
    decode_tail++;
  endtask

  function automatic int decoded_count();
    return (ext_decode < tc_decode) ? ext_decode : tc_decode;
  endfunction

  task automatic note_swaps(input int count);
    if (count > swaps_seen) begin
      swaps_seen = count;
      update_commit();
    end
  endtask

  // TRANSFERS
  task automatic cnt_accepted();
    cnt_total++;
    if (ports_closed_expected)
      error("cnt word accepted while the ports must be closed");
    if (feed_head >= feed_tail) begin
      error("cnt word accepted with nothing offered");
      return;
    end
    note_swaps(feed_full_before[feed_head]);
    feed_taken[feed_head]++;
    feed_position++;
    if (feed_position == feed_length[feed_head]) begin
      feed_head++;
      feed_position = 0;
    end
  endtask

  task automatic apr_accepted();
    apr_total++;
    if (ports_closed_expected)
      error("apr word accepted while the ports must be closed");
    if (apr_offer_junk) begin
      error("apr word accepted although no a priori pass is due");
      return;
    end
    if (apr_offer_lead) begin
      apr_lead_left--;
      apr_lead_taken++;
      return;
    end
    if (pass_head >= pass_tail) begin
      error("apr word accepted with nothing offered");
      return;
    end
    pass_word++;
    if (pass_word == SPAN) begin
      pass_head++;
      pass_word = 0;
    end
  endtask

  task automatic enqueue_pass(input int decode, input int number);
    if (pass_tail == QUEUE_DEPTH)
      fatal("a priori queue overflow");
    pass_decode[pass_tail] = decode;
    pass_number[pass_tail] = number;
    pass_tail++;
  endtask

  function automatic string ext_difference(input logic [95:0] expected, input logic [95:0] got);
    for (int lane = 0; lane < 4; lane++)
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        logic [5:0] want;
        logic [5:0] have;
        want = expected[24 * lane + 6 * bit_index +: 6];
        have = got[24 * lane + 6 * bit_index +: 6];
        if (want !== have)
          return $sformatf("first at lane %0d bit %0d: expected %0d got %0d", lane, bit_index,
                           $signed(want), $signed(have));
      end
    return "";
  endfunction

  task automatic ext_accepted();
    int decode;
    int case_id;
    int codeword;
    int count;
    logic [95:0] expected;
    bit first_expected;
    bit last_expected;

    ext_total++;
    if (ports_closed_expected)
      error("ext word accepted while the ports must be closed");
    if (withdrawn_pending) begin
      withdrawn_pending = 0;
      reoffered_count++;
      if (ext_data_seen !== withdrawn_data)
        error($sformatf("withdrawn ext word %h re-offered as %h", withdrawn_data, ext_data_seen));
    end
    if (ext_decode >= decode_tail) begin
      error($sformatf("ext word %h with no codeword being decoded", ext_data_seen));
      return;
    end

    decode = ext_decode;
    case_id = decode_case[decode];
    codeword = decode_codeword[decode];
    count = decode_passes[decode];
    expected = ext_mem[cw_ext_base[case_id][codeword] + (ext_pass - 1) * SPAN + ext_word];
    first_expected = (ext_word == 0);
    last_expected = (ext_pass == count);
    if (ext_data_seen !== expected)
      error($sformatf("ext_data %s codeword %0d iteration %0d word %0d: expected %h got %h, %s",
                      case_name[case_id], codeword, ext_pass, ext_word, expected, ext_data_seen,
                      ext_difference(expected, ext_data_seen)));
    if (ext_first_seen !== first_expected)
      error($sformatf("ext_first %s codeword %0d iteration %0d word %0d: expected %0d got %b",
                      case_name[case_id], codeword, ext_pass, ext_word, first_expected, ext_first_seen));
    if (ext_last_seen !== last_expected)
      error($sformatf("ext_last %s codeword %0d iteration %0d word %0d: expected %0d got %b",
                      case_name[case_id], codeword, ext_pass, ext_word, last_expected, ext_last_seen));

    if (ext_word == 0) begin
      note_swaps(decode + 1);
      if (last_first_decode == decode && last_first_cycle >= 0)
        if (core_cycle - last_first_cycle > iteration_cycles_max)
          iteration_cycles_max = core_cycle - last_first_cycle;
      last_first_decode = decode;
      last_first_cycle = core_cycle;
      if (ext_pass < count) begin
        if (random_percent(apr_late_percent))
          pass_deferred = 1;
        else
          enqueue_pass(decode, ext_pass + 1);
      end
    end

    ext_word++;
    if (ext_word == SPAN) begin
      ext_word = 0;
      if (pass_deferred) begin
        pass_deferred = 0;
        enqueue_pass(decode, ext_pass + 1);
      end
      ext_pass++;
      if (ext_pass > count) begin
        decode_last_word_cycle[decode] = core_cycle;
        ext_decode++;
        ext_pass = 1;
      end
    end
  endtask

  task automatic tc_strobe();
    int decode;
    int case_id;
    int codeword;
    logic [11:0] expected;

    tc_total++;
    if (tc_decode >= decode_tail) begin
      error($sformatf("tc_valid with phase %h and no codeword expected", tc_phase));
      return;
    end
    decode = tc_decode;
    case_id = decode_case[decode];
    codeword = decode_codeword[decode];
    if (!(ext_decode > decode || (ext_decode == decode && ext_pass == decode_passes[decode])))
      error($sformatf("tc_valid for %s codeword %0d before its last iteration's extrinsic pass",
                      case_name[case_id], codeword));
    if (decode_tc_known[decode]) begin
      expected = tc_mem[cw_tc_index[case_id][codeword]];
      if (tc_phase !== expected)
        error($sformatf("tc_phase %s codeword %0d: expected %h (%0d) got %h", case_name[case_id], codeword,
                        expected, $signed(expected), tc_phase));
    end else begin
      tc_unchecked++;
      note($sformatf("tc_phase %h for %s codeword %0d not checked (integrator history differs from the vectors)",
                     tc_phase, case_name[case_id], codeword));
    end
    if (decode_last_word_cycle[decode] >= 0 && core_cycle - decode_last_word_cycle[decode] > tc_latency_max)
      tc_latency_max = core_cycle - decode_last_word_cycle[decode];
    tc_decode++;
  endtask

  // DRIVERS
  task automatic drive_cnt(input bit taken);
    int index;
    int key;
    if (cnt_valid === 1'b1 && !taken && !idle_ports)
      return;
    cnt_valid = 1'b0;
    cnt_first = 1'b0;
    if (idle_ports || feed_head >= feed_tail)
      return;
    index = feed_head;
    if (feed_hold[index] >= 0 && feed_position >= feed_hold[index])
      return;
    if (cnt_gap_left > 0) begin
      cnt_gap_left--;
      return;
    end
    key = index * 4096 + feed_position;
    if (edge_stalls && (feed_position == 0 || feed_position == feed_length[index] - 1) && key != cnt_edge_key) begin
      cnt_edge_key = key;
      cnt_gap_left = random_below(gap_longest + 1);
      if (cnt_gap_left > 0) begin
        cnt_gap_left--;
        return;
      end
    end
    if (random_below(1000) < long_gap_permille) begin
      cnt_gap_left = random_range(40, 160);
      return;
    end
    if (random_percent(cnt_gap_percent)) begin
      cnt_gap_left = random_below(gap_longest);
      return;
    end
    cnt_valid = 1'b1;
    if (feed_kind[index] == FEED_CODEWORD) begin
      cnt_data = cnt_mem[cw_cnt_base[feed_case[index]][feed_codeword[index]] + feed_position];
      cnt_first = feed_mark_first[index] && feed_position == 0;
    end else begin
      cnt_data = random_wide();
      cnt_first = 1'b0;
    end
  endtask

  task automatic drive_apr(input bit taken);
    int key;
    int decode;
    if (apr_valid === 1'b1 && !taken && !idle_ports && (!apr_offer_junk || apr_junk))
      return;
    apr_valid = 1'b0;
    apr_first = 1'b0;
    apr_offer_junk = 0;
    apr_offer_lead = 0;
    if (idle_ports || apr_withheld)
      return;
    if (pass_head < pass_tail) begin
      if (pass_word == 0 && apr_lead_key != pass_head) begin
        apr_lead_key = pass_head;
        apr_lead_left = random_below(apr_lead_most + 1);
      end
      if (apr_gap_left > 0) begin
        apr_gap_left--;
        return;
      end
      key = pass_head * 4096 + pass_word;
      if (edge_stalls && (pass_word == 0 || pass_word == SPAN - 1) && key != apr_edge_key) begin
        apr_edge_key = key;
        apr_gap_left = random_below(gap_longest + 1);
        if (apr_gap_left > 0) begin
          apr_gap_left--;
          return;
        end
      end
      if (random_below(1000) < long_gap_permille) begin
        apr_gap_left = random_range(40, 160);
        return;
      end
      if (random_percent(apr_gap_percent)) begin
        apr_gap_left = random_below(gap_longest);
        return;
      end
      if (pass_word == 0 && apr_lead_left > 0) begin
        apr_valid = 1'b1;
        apr_data = {random_byte(), random_byte(), random_wide()};
        apr_offer_lead = 1;
        return;
      end
      decode = pass_decode[pass_head];
      apr_valid = 1'b1;
      apr_first = (pass_word == 0);
      apr_data = apr_mem[cw_apr_base[decode_case[decode]][decode_codeword[decode]] +
                         (pass_number[pass_head] - 2) * SPAN + pass_word];
    end else if (apr_junk) begin
      apr_valid = 1'b1;
      apr_first = 1'b1;
      apr_data = {random_byte(), random_byte(), random_wide()};
      apr_offer_junk = 1;
    end
  endtask

  task automatic drive_ext_ready();
    int key;
    if (idle_ports) begin
      ext_ready = 1'b0;
      return;
    end
    if (ext_stall_left > 0) begin
      ext_stall_left--;
      ext_ready = 1'b0;
      return;
    end
    key = ext_decode * 65536 + ext_pass * 1024 + ext_word;
    if (edge_stalls && (ext_word == 0 || ext_word == SPAN - 1) && key != ext_edge_key) begin
      ext_edge_key = key;
      ext_stall_left = random_below(gap_longest + 1);
      if (ext_stall_left > 0) begin
        ext_stall_left--;
        ext_ready = 1'b0;
        return;
      end
    end
    if (random_below(1000) < long_gap_permille) begin
      ext_stall_left = random_range(40, 160);
      ext_ready = 1'b0;
      return;
    end
    if (random_percent(ext_stall_percent)) begin
      ext_stall_left = random_below(gap_longest);
      ext_ready = 1'b0;
      return;
    end
    ext_ready = 1'b1;
  endtask

  // ONE CORE CYCLE
  // Transfers are judged from the values seen just after the previous edge, so the bench never races the core clock.
  task automatic port_cycle();
    bit cnt_taken;
    bit apr_taken;
    bit ext_taken;

    core_cycle++;
    if (!checks_on) begin
      cnt_valid = 1'b0;
      apr_valid = 1'b0;
      ext_ready = 1'b0;
      return;
    end
    cnt_taken = (cnt_valid === 1'b1) && (cnt_ready_seen === 1'b1);
    apr_taken = (apr_valid === 1'b1) && (apr_ready_seen === 1'b1);
    ext_taken = (ext_valid_seen === 1'b1) && (ext_ready === 1'b1);
    if (direct_ports) begin
      if (cnt_taken || apr_taken || ext_taken)
        direct_transfer_cycle = core_cycle;
    end else begin
      if (cnt_taken)
        cnt_accepted();
      if (apr_taken)
        apr_accepted();
      if (ext_taken)
        ext_accepted();
    end

    // A lost word stops the core for good, so a long silence with work queued ends the run early.
    if (cnt_taken || apr_taken || ext_taken || tc_valid === 1'b1 || decoded_count() == decode_tail ||
        ports_closed_expected || idle_ports || direct_ports || rst_core_n !== 1'b1)
      last_progress_cycle = core_cycle;
    else if (core_cycle - last_progress_cycle > 10000)
      fatal("no transfer on any port for 10000 cycles with codewords still expected");

    // word offered and not taken stays as it was
    if (checks_on && ext_valid_seen === 1'b1 && !ext_taken) begin
      if (ext_valid !== 1'b1) begin
        withdrawn_count++;
        withdrawn_pending = 1;
        withdrawn_data = ext_data_seen;
        if (!withdraw_ok)
          error($sformatf("ext word %h withdrawn before it was taken", ext_data_seen));
      end else if (!withdraw_ok && (ext_data !== ext_data_seen || ext_first !== ext_first_seen ||
                                    ext_last !== ext_last_seen))
        error($sformatf("ext word changed from %h to %h while waiting for ext_ready", ext_data_seen, ext_data));
    end

    if (checks_on) begin
      if ($isunknown({cnt_ready, apr_ready, ext_valid, tc_valid}) && rst_core_n === 1'b1)
        error($sformatf("unknown handshake output: cnt_ready %b apr_ready %b ext_valid %b tc_valid %b",
                        cnt_ready, apr_ready, ext_valid, tc_valid));
      if ((ports_closed_expected || rst_core_n !== 1'b1) && $realtime - core_fall_time > 0.1 &&
          (cnt_ready !== 1'b0 || apr_ready !== 1'b0 || ext_valid !== 1'b0 || tc_valid !== 1'b0)) begin
        string state;
        state = (rst_core_n !== 1'b1) ? "in core reset" : "the ports must be closed";
        if (!closed_reported)
          error($sformatf("port active while %s: cnt_ready %b apr_ready %b ext_valid %b tc_valid %b", state,
                          cnt_ready, apr_ready, ext_valid, tc_valid));
        closed_reported = 1;
      end
      if (tc_valid === 1'b1) begin
        if (tc_valid_seen === 1'b1)
          error("tc_valid high for more than one cycle");
        tc_strobe();
      end
    end
    cnt_ready_seen = cnt_ready;
    apr_ready_seen = apr_ready;
    ext_valid_seen = ext_valid;
    ext_first_seen = ext_first;
    ext_last_seen = ext_last;
    ext_data_seen = ext_data;
    tc_valid_seen = tc_valid;

    if (!direct_ports) begin
      drive_cnt(cnt_taken);
      drive_apr(apr_taken);
      drive_ext_ready();
    end
  endtask

  always @(posedge clk_tb) begin
    #(PORT_SKEW);
    port_cycle();
  end

  // PORT EVENT TIMING
  // Core outputs come from registers on clk_core, so every change must sit on a rising edge of the selected clock.
  always @(posedge clk_a)
    last_rise_a = $realtime;

  always @(posedge clk_b)
    last_rise_b = $realtime;

  always @(posedge clk_scan)
    last_rise_scan = $realtime;

  task automatic port_event(input realtime moment);
    bit on_a;
    bit on_b;
    bit on_scan;
    if (moment - core_fall_time < EDGE_MATCH)
      return;
    on_a = (moment - last_rise_a) < EDGE_MATCH;
    on_b = (moment - last_rise_b) < EDGE_MATCH;
    on_scan = (moment - last_rise_scan) < EDGE_MATCH;
    if (expect_clock == CLOCK_SCAN) begin
      if (!on_scan)
        error($sformatf("core port changed at %0.3f ns, on no rising edge of clk_scan in scan capture", moment));
      else
        events_scan++;
    end else if (!on_a && !on_b)
      error($sformatf("core port changed at %0.3f ns, on no rising edge of clk_a or clk_b", moment));
    else if (expect_clock == CLOCK_A && !on_a)
      error($sformatf("core port changed on a clk_b edge at %0.3f ns while clock A should run", moment));
    else if (expect_clock == CLOCK_B && !on_b)
      error($sformatf("core port changed on a clk_a edge at %0.3f ns while clock B should run", moment));
    if (expect_clock != CLOCK_SCAN && on_a && !on_b)
      events_a++;
    if (expect_clock != CLOCK_SCAN && on_b && !on_a)
      events_b++;
    if (last_event_time >= 0.0 && moment - last_event_time > EDGE_MATCH) begin
      if (moment - last_event_time < min_event_gap)
        min_event_gap = moment - last_event_time;
      if (moment - last_event_time < MIN_PULSE)
        error($sformatf("core port events %0.3f ns apart at %0.3f ns", moment - last_event_time, moment));
    end
    last_event_time = moment;
  endtask

  always @(cnt_ready or apr_ready or ext_valid or ext_first or ext_last or ext_data or tc_valid or tc_phase) begin
    realtime moment;
    moment = $realtime;
    #(0.001);
    if (events_on && rst_core_n === 1'b1)
      port_event(moment);
  end

  // STATE DUMP
  task automatic dump_state();
    $display("  feed item %0d of %0d at word %0d, hold %0d; full codewords fed %0d, swaps seen %0d",
             feed_head, feed_tail, feed_position, (feed_head < feed_tail) ? feed_hold[feed_head] : -1,
             feed_full_count, swaps_seen);
    $display("  ext: codeword %0d of %0d, iteration %0d, word %0d; tc: codeword %0d; apr pass %0d of %0d word %0d",
             ext_decode, decode_tail, ext_pass, ext_word, tc_decode, pass_head, pass_tail, pass_word);
    $display("  transfers: cnt %0d apr %0d ext %0d tc %0d; core cycle %0d; clock %s; ports closed expected %0d",
             cnt_total, apr_total, ext_total, tc_total, core_cycle, use_b ? "B" : "A", ports_closed_expected);
    $display("  pins: rst_core_n %b rst_ring_n %b cnt_valid %b cnt_ready %b apr_valid %b apr_ready %b ext_valid %b ext_ready %b",
             rst_core_n, rst_ring_n, cnt_valid, cnt_ready, apr_valid, apr_ready, ext_valid, ext_ready);
  endtask
