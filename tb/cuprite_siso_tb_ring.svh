  // RING STATE
  int ring_cycle;
  logic [7:0] ring_seen_byte [0:255];
  logic ring_seen_start [0:255];
  bit ring_seen_core_low [0:255];        // rst_core_n low at the sample
  int ring_seen_core_edges [0:255];      // clk_ring edges since rst_core_n fell, this one included
  int core_low_edges;
  int ring_seen_resets [0:255];          // ring resets so far at the sample
  bit snapshot_seen;                     // STATUS or APPLIED answered since the last reset
  int ring_settled;                      // clk_ring edges since rst_ring_n rose
  int ring_position;
  bit ring_reading;
  bit ring_busy;
  bit ring_idle_random;
  int ring_reset_count;
  int core_reset_count;
  int ring_lost;
  int retry_seen;
  bit retry_expected;                    // queue may be full
  bit forward_reported;
  bit status_pinned;                     // core reset and no write since that can change STATUS
  realtime ring_fall_time;

  // PROGRAMMED REGISTER MODEL
  logic [7:0] shadow_table [16];
  logic [15:0] shadow_gains;
  logic [15:0] shadow_iterations;
  logic [7:0] working_table [16];
  logic [15:0] working_gains;
  logic [15:0] working_iterations;
  int commit_swap;                       // swap that consumes the pending COMMIT, 0 for none
  int applied_low;                       // APPLIED lies in [applied_low, applied_high]
  int applied_high;
  int applied_floor;                     // last value read back
  int dropped_writes;
  int mode_model;
  bit program_stopped;                   // program with clk_a stopped
  bit program_held;

  task automatic init_ring();
    ring_cycle = 0;
    ring_settled = 0;
    core_low_edges = 0;
    ring_position = 4;
    ring_reading = 0;
    ring_busy = 0;
    ring_idle_random = 0;
    ring_reset_count = 0;
    core_reset_count = 0;
    ring_lost = 0;
    ring_fall_time = -1.0;
    retry_seen = 0;
    retry_expected = 0;
    forward_reported = 0;
    snapshot_seen = 0;
    status_pinned = 0;
    program_stopped = 0;
    program_held = 0;
    dropped_writes = 0;
    reset_register_model();
  endtask

  task automatic reset_register_model();
    for (int entry = 0; entry < 16; entry++) begin
      shadow_table[entry] = default_table[entry];
      working_table[entry] = default_table[entry];
    end
    shadow_gains = DEFAULT_GAINS;
    shadow_iterations = DEFAULT_ITERATIONS;
    working_gains = DEFAULT_GAINS;
    working_iterations = DEFAULT_ITERATIONS;
    commit_swap = 0;
    applied_low = 0;
    applied_high = 0;
    applied_floor = 0;
    mode_model = CLOCK_A;
  endtask

  function automatic bit commit_pending();
    return commit_swap != 0 && swaps_seen < commit_swap;
  endfunction

  task automatic update_commit();
    if (commit_swap != 0 && swaps_seen >= commit_swap) begin
      for (int entry = 0; entry < 16; entry++)
        working_table[entry] = shadow_table[entry];
      working_gains = shadow_gains;
      working_iterations = shadow_iterations;
      commit_swap = 0;
    end
  endtask

  function automatic int register_kind(input logic [6:0] address);
    if (address <= REG_QUEUE)
      return KIND_READ_ONLY;
    if ((address >= REG_TABLE && address <= REG_COMMIT) || address == REG_MODE || address == REG_PORTS)
      return KIND_CORE;
    return KIND_BAD;
  endfunction

  // RING MONITOR
  // The node forwards each byte one clk_ring cycle later, so the byte driven for the edge just passed is
  // still on ring_in when ring_out is sampled.
  always @(posedge clk_ring_tb) begin
    logic reset_at_edge;
    logic core_at_edge;
    reset_at_edge = rst_ring_n;
    core_at_edge = rst_core_n;
    #(RING_SAMPLE);
    if (core_at_edge === 1'b1)
      core_low_edges = 0;
    else if (core_low_edges < 1000)
      core_low_edges++;
    ring_cycle++;
    ring_seen_byte[ring_cycle % 256] = ring_out;
    ring_seen_start[ring_cycle % 256] = ring_out_start;
    ring_seen_core_low[ring_cycle % 256] = rst_core_n !== 1'b1;
    ring_seen_core_edges[ring_cycle % 256] = core_low_edges;
    ring_seen_resets[ring_cycle % 256] = ring_reset_count;
    if (reset_at_edge !== 1'b1 || rst_ring_n !== 1'b1)
      ring_settled = 0;
    else if (ring_settled < 1000)
      ring_settled++;
    if (ring_in_start === 1'b1) begin
      ring_position = 0;
      ring_reading = !ring_in[7];
    end else if (ring_position < 4)
      ring_position++;

    if (checks_on) begin
      if (rst_ring_n !== 1'b1 && $realtime - ring_fall_time > 0.1 && (ring_out !== 8'h00 || ring_out_start !== 1'b0))
        error($sformatf("ring_out %h ring_out_start %b during ring reset", ring_out, ring_out_start));
      if (ring_settled >= 4) begin
        if ($isunknown({ring_out, ring_out_start}))
          error($sformatf("unknown ring output %h %b", ring_out, ring_out_start));
        else if (ring_out_start !== ring_in_start) begin
          if (!forward_reported)
            error($sformatf("ring_out_start %b, ring_in_start one cycle earlier was %b", ring_out_start, ring_in_start));
          forward_reported = 1;
        end else if ((ring_position == 0 || ring_position == 4 || (!ring_reading && ring_position < 3)) &&
                     ring_out !== ring_in) begin
          if (!forward_reported)
            error($sformatf("ring byte %h forwarded as %h (message byte %0d)", ring_in, ring_out, ring_position));
          forward_reported = 1;
        end
      end
    end
  end

  // Resets clear the outputs at once, judged just after each fall.
  always @(negedge rst_ring_n) begin
    #(0.5);
    if (checks_on && rst_ring_n === 1'b0 && (ring_out !== 8'h00 || ring_out_start !== 1'b0))
      error($sformatf("ring_out %h ring_out_start %b just after ring reset asserted", ring_out, ring_out_start));
  end

  always @(negedge rst_core_n) begin
    #(0.5);
    if (checks_on && rst_core_n === 1'b0 &&
        (cnt_ready !== 1'b0 || apr_ready !== 1'b0 || ext_valid !== 1'b0 || tc_valid !== 1'b0))
      error($sformatf("port active just after core reset asserted: cnt_ready %b apr_ready %b ext_valid %b tc_valid %b",
                      cnt_ready, apr_ready, ext_valid, tc_valid));
  end

  // RING SERVER
  // One process owns ring_in and does the bookkeeping of every access, so a call site only posts a request.
  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_RAW = 2;
  localparam int OP_WRITE_DONE = 3;      // repeat a write until it is accepted
  localparam int OP_READ_DONE = 4;       // repeat a read until it is answered
  localparam int OP_CONFIRM = 5;         // poll APPLIED into its bounds
  localparam int OP_WAIT_STATUS = 6;     // poll STATUS until the masked bits match
  localparam int OP_BURST = 7;           // back-to-back reads of one register
  localparam int BURST_MOST = 16;

  int request_op;
  logic [6:0] request_address;
  logic [15:0] request_value;
  logic [7:0] request_byte [3];
  int request_length;
  int request_tries;
  logic [7:0] request_mask;
  string request_where;
  bit request_pending;
  bit request_done;
  bit in_message;
  logic [7:0] reply_byte [4];
  logic [15:0] reply_value;
  logic [7:0] reply_response;
  bit reply_lost;
  int burst_length;
  logic [15:0] burst_value [BURST_MOST];
  logic [7:0] burst_response [BURST_MOST];

  // message being sent
  int message_op;
  logic [6:0] message_address;
  logic [15:0] message_value;

  task automatic ring_idle();
    ring_in = ring_idle_random ? random_byte() : 8'h00;
    ring_in_start = 1'b0;
  endtask

  // Keeps the register model and the APPLIED bounds in step with every answered write.
  task automatic count_write(input logic [6:0] address, input logic [15:0] value);
    bit shadow;
    shadow = address >= REG_TABLE && address <= REG_ITERATIONS;
    if (shadow && commit_pending()) begin
      dropped_writes++;
      return;
    end
    applied_low++;
    applied_high++;
    if (address >= REG_TABLE && address < REG_GAINS)
      shadow_table[address[3:0]] = value[7:0];
    else if (address == REG_GAINS)
      shadow_gains = {8'h00, value[7:0]};
    else if (address == REG_ITERATIONS)
      shadow_iterations = {12'h000, value[3:0]};
    else if (address == REG_COMMIT && value[0])
      commit_swap = swaps_seen + 1;
    else if (address == REG_MODE)
      mode_model = value[0] ? CLOCK_B : CLOCK_A;
  endtask

  // Reads: the snapshot is taken as byte 1 passes, one sample after the start.
  // core_epoch is the count of core resets when the message started, since a snapshot taken before a reset
  // may be answered after it.
  task automatic judge_read(input int first, input int settled, input int core_epoch);
    int kind;
    int core_edges;
    bit core_low;
    bit stale;
    bit same_core;
    if (reply_lost || reply_response === 8'h00) begin
      if (settled >= 2 && ring_seen_resets[(first + 3) % 256] == ring_seen_resets[(first - 1) % 256])
        error($sformatf("no answer to a read of register %h", request_address));
      return;
    end
    if (settled == 0)
      error($sformatf("read of register %h answered although it started before the ring node was out of reset",
                      request_address));
    // The node sees a core reset from the third or fourth clk_ring edge after its fall. A read whose byte 1
    // leaves on one of the first three edges may still give the snapshot taken before it.
    kind = register_kind(request_address);
    core_edges = ring_seen_core_edges[(first + 1) % 256];
    core_low = core_edges >= 4;
    stale = core_edges >= 1 && core_edges < 4;
    same_core = core_epoch == core_reset_count && !stale;
    if (kind == KIND_READ_ONLY) begin
      if (reply_response === RESP_RETRY && (request_address == REG_STATUS || request_address == REG_APPLIED) &&
          !snapshot_seen && !core_low)
        return;
      if (reply_response !== RESP_DONE)
        error($sformatf("read of register %h answered %h", request_address, reply_response));
      else if (request_address == REG_ID && reply_value !== CHIP_ID)
        error($sformatf("ID read %h", reply_value));
      else if (request_address == REG_STATUS && core_low && reply_value !== 16'h0003)
        error($sformatf("STATUS %h while the core is in reset, expected 0003", reply_value));
      else if (request_address == REG_APPLIED && core_low && reply_value !== 16'h0000)
        error($sformatf("APPLIED %h while the core is in reset", reply_value));
      else if (request_address == REG_STATUS && reply_value[15:8] !== 8'h00)
        error($sformatf("STATUS unused bits read %h", reply_value));
      else if (request_address == REG_STATUS && same_core && status_pinned && reply_value !== 16'h0001 &&
               reply_value !== 16'h0003)
        error($sformatf("STATUS %h after a core reset with the ports never opened, expected 0001", reply_value));
      else if (request_address == REG_APPLIED && same_core && applied_high < 65536 && int'(reply_value) > applied_high)
        error($sformatf("APPLIED %0d, but at most %0d writes can have landed", reply_value, applied_high));
      else if (request_address == REG_QUEUE && (reply_value[15:3] !== 13'd0 || reply_value[2:0] > 3'd4))
        error($sformatf("QUEUE read %h", reply_value));
      // The node answers STATUS 0003 and APPLIED 0 for a core it sees in reset, and neither is a snapshot.
      if (reply_response === RESP_DONE && !stale && ((request_address == REG_STATUS && reply_value[1] === 1'b0) ||
                                                     (request_address == REG_APPLIED && reply_value !== 16'h0000)))
        snapshot_seen = 1;
    end else begin
      if (reply_response !== RESP_BAD)
        error($sformatf("read of register %h answered %h, expected bad address", request_address, reply_response));
      if (reply_value !== 16'h0000)
        error($sformatf("read of register %h returned %h with bad address", request_address, reply_value));
    end
  endtask

  // Writes are decided as byte 3 passes, three samples after the start. A write cut by a ring reset after
  // that point may or may not land, so it only widens the APPLIED bounds. The node sees a core reset from
  // the third or fourth clk_ring edge after its fall, so a write whose byte 3 passes on one of the first
  // three may be answered done, and it is then discarded with the queue.
  task automatic judge_write(input int first, input int settled);
    int core_edges;
    bit core_low;
    bit core_settled;
    bit reset_before;
    bit reset_after;
    core_edges = ring_seen_core_edges[(first + 3) % 256];
    core_low = core_edges >= 4;
    core_settled = 1;
    for (int sample = first - 2; sample <= first + 3; sample++)
      if (ring_seen_core_low[sample % 256])
        core_settled = 0;
    reset_before = ring_seen_resets[(first + 3) % 256] != ring_seen_resets[(first - 1) % 256];
    reset_after = ring_reset_count != ring_seen_resets[(first + 3) % 256];

    if (reply_lost || reply_response === 8'h00) begin
      if (settled >= 2 && !reset_before && !reset_after)
        error($sformatf("no answer to a write of %h to register %h", request_value, request_address));
      if (register_kind(request_address) == KIND_CORE && reset_after && !reset_before && !core_low)
        applied_high++;
      return;
    end
    if (settled == 0)
      error($sformatf("write to register %h answered although it started before the ring node was out of reset",
                      request_address));
    if (reply_byte[1] !== request_value[7:0] || reply_byte[2] !== request_value[15:8])
      error($sformatf("write data %h forwarded as %h", request_value, {reply_byte[2], reply_byte[1]}));
    if (register_kind(request_address) != KIND_CORE) begin
      if (reply_response !== RESP_BAD)
        error($sformatf("write to register %h answered %h, expected bad address", request_address, reply_response));
      return;
    end
    if (core_low) begin
      if (reply_response !== RESP_RETRY)
        error($sformatf("write to register %h on clk_ring edge %0d of a core reset answered %h, expected retry",
                        request_address, core_edges, reply_response));
      else
        retry_seen++;
    end else if (reply_response === RESP_DONE) begin
      if (rst_core_n !== 1'b1 || core_edges > 0 || ring_seen_core_low[(first + 3) % 256])
        ;
      else if (reset_after)
        applied_high++;
      else
        count_write(request_address, request_value);
    end else if (reply_response === RESP_RETRY) begin
      retry_seen++;
      if (core_settled && !retry_expected)
        error($sformatf("write to register %h answered retry with the core running and the queue not full",
                        request_address));
    end else
      error($sformatf("write to register %h answered %h", request_address, reply_response));
  endtask

  // idle bytes between messages
  always @(posedge clk_ring_tb) begin
    #(RING_DRIVE);
    if (!in_message)
      ring_idle();
  end

  // Sends one message (message_op, message_address, message_value, or the raw request bytes) and judges it.
  task automatic send_message();
    int first_sample;
    int ring_epoch;
    int core_epoch;
    int settled;
    int start_sample;
    int length;

    if (message_op != OP_RAW) begin
      request_byte[0] = {message_op == OP_WRITE, message_address};
      request_byte[1] = (message_op == OP_WRITE) ? message_value[7:0] : 8'h00;
      request_byte[2] = (message_op == OP_WRITE) ? message_value[15:8] : 8'h00;
    end
    length = (message_op == OP_RAW) ? request_length : 4;
    in_message = 1;
    @(posedge clk_ring_tb);
    #(RING_DRIVE);
    first_sample = ring_cycle + 1;
    ring_epoch = ring_reset_count;
    core_epoch = core_reset_count;
    settled = ring_settled;

    // bytes on consecutive cycles, the sender's response byte is 00
    ring_in = request_byte[0];
    ring_in_start = 1'b1;
    for (int index = 1; index < length; index++) begin
      @(posedge clk_ring_tb);
      #(RING_DRIVE);
      ring_in = (index < 3) ? request_byte[index] : 8'h00;
      ring_in_start = 1'b0;
    end
    for (int index = 0; index < 4; index++)
      reply_byte[index] = 8'hxx;
    reply_lost = 1;

    // the node's copy starts one cycle later
    if (length == 4) begin
      start_sample = -1;
      for (int delay = 0; delay < 3; delay++) begin
        @(posedge clk_ring_tb);
        #(RING_DRIVE);
        ring_idle();
        if (start_sample < 0 && ring_seen_start[(first_sample + delay) % 256] === 1'b1)
          start_sample = first_sample + delay;
        if (delay == 0 && start_sample >= 0)
          break;
      end
      if (start_sample > first_sample && ring_epoch == ring_reset_count && settled >= 4)
        error($sformatf("ring message %h came back %0d clk_ring cycles late", request_byte[0],
                        start_sample - first_sample));
      if (start_sample < 0 || ring_epoch != ring_reset_count)
        ring_lost++;
      else begin
        reply_lost = 0;
        for (int index = 0; index < 4; index++)
          reply_byte[index] = ring_seen_byte[(start_sample + index) % 256];
        if (reply_byte[0] !== request_byte[0])
          error($sformatf("ring byte 0 %h came back as %h", request_byte[0], reply_byte[0]));
      end
    end
    in_message = 0;
    reply_value = {reply_byte[2], reply_byte[1]};
    reply_response = reply_lost ? 8'hFF : reply_byte[3];
    request_address = message_address;
    request_value = message_value;
    if (message_op == OP_READ)
      judge_read(first_sample, settled, core_epoch);
    else if (message_op == OP_WRITE)
      judge_write(first_sample, settled);
  endtask

  // Each read starts on the cycle after the previous one's byte 3, so the node sees an unbroken train of
  // messages and every snapshot in the window is sampled.
  task automatic send_burst();
    int first_sample [BURST_MOST];
    int settled [BURST_MOST];
    int core_epoch [BURST_MOST];
    int ring_epoch;

    in_message = 1;
    @(posedge clk_ring_tb);
    #(RING_DRIVE);
    ring_epoch = ring_reset_count;
    for (int index = 0; index < burst_length; index++) begin
      first_sample[index] = ring_cycle + 1;
      settled[index] = ring_settled;
      core_epoch[index] = core_reset_count;
      ring_in = {1'b0, request_address};
      ring_in_start = 1'b1;
      for (int position = 1; position < 4; position++) begin
        @(posedge clk_ring_tb);
        #(RING_DRIVE);
        ring_in = 8'h00;
        ring_in_start = 1'b0;
      end
      @(posedge clk_ring_tb);
      #(RING_DRIVE);
    end
    ring_idle();
    @(posedge clk_ring_tb);
    #(RING_DRIVE);
    in_message = 0;

    // judge every answer as a single read
    message_address = request_address;
    for (int index = 0; index < burst_length; index++) begin
      int first;
      first = first_sample[index];
      reply_lost = ring_seen_start[first % 256] !== 1'b1 || ring_epoch != ring_reset_count ||
                   ring_seen_resets[(first + 3) % 256] != ring_seen_resets[(first - 1) % 256];
      for (int position = 0; position < 4; position++)
        reply_byte[position] = reply_lost ? 8'hxx : ring_seen_byte[(first + position) % 256];
      if (reply_lost)
        ring_lost++;
      else if (reply_byte[0] !== {1'b0, request_address})
        error($sformatf("ring byte 0 %h came back as %h in a train of reads", {1'b0, request_address}, reply_byte[0]));
      reply_value = {reply_byte[2], reply_byte[1]};
      reply_response = reply_lost ? 8'hFF : reply_byte[3];
      burst_value[index] = reply_value;
      burst_response[index] = reply_response;
      judge_read(first, settled[index], core_epoch[index]);
    end
  endtask

  // Checks an APPLIED answer against the bounds; returns 1 once it settles inside them.
  function automatic bit applied_settles(input logic [15:0] value, input logic [15:0] previous);
    bit in_range;
    in_range = 0;
    for (int count = applied_low; count <= applied_high; count++)
      if (value == 16'(count))
        in_range = 1;
    if (!in_range || (applied_low != applied_high && value !== previous))
      return 0;
    for (int count = applied_low; count <= applied_high; count++)
      if (value == 16'(count))
        applied_low = count;
    applied_high = applied_low;
    applied_floor = applied_low;
    return 1;
  endfunction

  // Command loop: every composite access has its single message site here.
  initial begin
    int epoch;
    int answered;
    int unanswered;
    bit finished;
    logic [15:0] previous;

    request_pending = 0;
    request_done = 0;
    in_message = 0;
    @(bench_go);
    forever begin
      wait (request_pending);
      epoch = core_reset_count;
      answered = 0;
      unanswered = 0;
      finished = 0;
      previous = 16'hxxxx;
      while (!finished) begin
        case (request_op)
          OP_WRITE, OP_WRITE_DONE: message_op = OP_WRITE;
          OP_CONFIRM: message_op = OP_READ;
          OP_WAIT_STATUS: message_op = OP_READ;
          default: message_op = request_op;
        endcase
        message_address = (request_op == OP_CONFIRM) ? REG_APPLIED :
                          (request_op == OP_WAIT_STATUS) ? REG_STATUS : request_address;
        message_value = request_value;
        if (request_op == OP_BURST) begin
          burst_length = request_tries;
          send_burst();
          break;
        end
        send_message();

        // what the answer means for the command
        if (request_op == OP_READ || request_op == OP_WRITE || request_op == OP_RAW)
          finished = 1;
        else if (request_op == OP_WRITE_DONE) begin
          unanswered++;
          finished = reply_response === RESP_DONE || epoch != core_reset_count;
          if (!finished && unanswered == 40) begin
            error($sformatf("write to register %h never accepted", request_address));
            finished = 1;
          end
          if (!finished)
            repeat (2)
              @(posedge clk_ring_tb);
        end else if (reply_response !== RESP_DONE) begin
          unanswered++;
          if (unanswered == request_tries + 10) begin
            error($sformatf("%s: read of register %h never answered", request_where, message_address));
            finished = 1;
          end
        end else begin
          answered++;
          if (request_op == OP_READ_DONE)
            finished = 1;
          else if (request_op == OP_CONFIRM) begin
            finished = applied_settles(reply_value, previous);
            previous = reply_value;
            if (!finished && answered == request_tries) begin
              error($sformatf("%s: APPLIED reads %0d, expected %0d to %0d", request_where, reply_value,
                              applied_low, applied_high));
              applied_low = applied_high;
              applied_floor = applied_low;
              finished = 1;
            end
          end else begin
            finished = (reply_value[7:0] & request_mask) === (request_value[7:0] & request_mask);
            if (!finished && answered == request_tries) begin
              error($sformatf("%s: STATUS %h, expected %h under mask %h", request_where, reply_value,
                              request_value[7:0], request_mask));
              finished = 1;
            end
          end
        end
      end
      request_pending = 0;
      request_done = 1;
    end
  end

  task automatic ring_command(input int op, input logic [6:0] address, input logic [15:0] value, input int length,
                              input logic [23:0] raw_bytes, input int tries, input logic [7:0] mask, input string where);
    while (ring_busy)
      @(posedge clk_ring_tb);
    ring_busy = 1;
    if ((op == OP_WRITE || op == OP_WRITE_DONE) && (address == REG_COMMIT || address == REG_MODE || address == REG_PORTS))
      status_pinned = 0;
    if (op == OP_RAW && raw_bytes[7] && (raw_bytes[6:0] == REG_COMMIT || raw_bytes[6:0] == REG_MODE ||
                                         raw_bytes[6:0] == REG_PORTS))
      status_pinned = 0;
    request_byte[0] = raw_bytes[7:0];
    request_byte[1] = raw_bytes[15:8];
    request_byte[2] = raw_bytes[23:16];
    request_op = op;
    request_address = address;
    request_value = value;
    request_length = length;
    request_tries = tries;
    request_mask = mask;
    request_where = where;
    request_done = 0;
    request_pending = 1;
    wait (request_done);
    ring_busy = 0;
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [15:0] value, output logic [7:0] response);
    ring_command(OP_READ, address, 16'h0000, 4, 24'd0, 0, 8'h00, "");
    value = reply_value;
    response = reply_response;
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [15:0] value, output logic [7:0] response);
    ring_command(OP_WRITE, address, value, 4, 24'd0, 0, 8'h00, "");
    response = reply_response;
  endtask

  // Sends raw bytes; a length below 4 makes a message cut short by the next start.
  task automatic ring_message(input logic [7:0] byte0, input logic [7:0] byte1, input logic [7:0] byte2, input int length,
                              output logic [7:0] response, output bit lost);
    ring_command(OP_RAW, 7'd0, 16'h0000, length, {byte2, byte1, byte0}, 0, 8'h00, "");
    response = reply_response;
    lost = reply_lost;
  endtask

  // Repeats a core write until it is accepted, unless a core reset intervenes.
  task automatic write_until_done(input logic [6:0] address, input logic [15:0] value);
    ring_command(OP_WRITE_DONE, address, value, 4, 24'd0, 40, 8'h00, "");
  endtask

  task automatic read_register(input logic [6:0] address, output logic [15:0] value);
    ring_command(OP_READ_DONE, address, 16'h0000, 4, 24'd0, 1, 8'h00, "");
    value = reply_value;
  endtask

  // STATUS and APPLIED are snapshots that trail the core, so both are polled.
  task automatic confirm_applied(input string where);
    ring_command(OP_CONFIRM, REG_APPLIED, 16'h0000, 4, 24'd0, 16, 8'h00, where);
  endtask

  task automatic wait_status(input logic [7:0] mask, input logic [7:0] expected, input int tries, input string where,
                             output logic [15:0] value);
    ring_command(OP_WAIT_STATUS, REG_STATUS, {8'h00, expected}, 4, 24'd0, tries, mask, where);
    value = reply_value;
  endtask

  // Reads a register in a train of back-to-back messages; returns the number of answered reads.
  task automatic read_burst(input logic [6:0] address, input int length, output int answered);
    ring_command(OP_BURST, address, 16'h0000, 4, 24'd0, (length > BURST_MOST) ? BURST_MOST : length, 8'h00, "");
    answered = 0;
    for (int index = 0; index < burst_length; index++)
      if (burst_response[index] === RESP_DONE)
        answered++;
  endtask

  // A core that stands still must give the same STATUS in every snapshot.
  task automatic check_status_steady(input logic [7:0] expected, input string where);
    int answered;
    read_burst(REG_STATUS, 8, answered);
    if (answered == 0)
      error($sformatf("%s: no STATUS read answered", where));
    for (int index = 0; index < burst_length; index++)
      if (burst_response[index] === RESP_DONE && burst_value[index] !== {8'h00, expected})
        error($sformatf("%s: STATUS %h in read %0d of %0d, expected %h throughout", where, burst_value[index], index + 1,
                        burst_length, expected));
  endtask

  // PROGRAMMING
  function automatic bit config_matches_working(input int case_id, input int codeword);
    for (int entry = 0; entry < 16; entry++)
      if (working_table[entry] !== cw_table[case_id][codeword][entry])
        return 0;
    return working_gains === cw_gains[case_id][codeword] && working_iterations === cw_iterations[case_id][codeword];
  endfunction

  function automatic bit configs_equal(input int case_a, input int codeword_a, input int case_b, input int codeword_b);
    for (int entry = 0; entry < 16; entry++)
      if (cw_table[case_a][codeword_a][entry] !== cw_table[case_b][codeword_b][entry])
        return 0;
    return cw_gains[case_a][codeword_a] === cw_gains[case_b][codeword_b] &&
           cw_iterations[case_a][codeword_a] === cw_iterations[case_b][codeword_b];
  endfunction

  // With program_stopped the writes start with clk_a stopped, so the queue fills with distinct writes and
  // takes more as soon as the clock returns. Every write must still land once, in order.
  task automatic program_write(input logic [6:0] address, input logic [15:0] value);
    logic [7:0] response;
    if (program_held) begin
      ring_write(address, value, response);
      if (response === RESP_DONE)
        return;
      hold_a = 0;
      program_held = 0;
    end
    write_until_done(address, value);
  endtask

  // Writes the shadow copies that differ and commits them; the next bank swap loads them.
  task automatic program_config(input int case_id, input int codeword);
    int epoch;
    bit stopped;
    epoch = core_reset_count;
    if (commit_pending())
      fatal("configuration programmed while a COMMIT is still pending");
    if (config_matches_working(case_id, codeword))
      return;
    stopped = program_stopped && !scan_phase && mode_model == CLOCK_A;
    if (stopped) begin
      hold_a = 1;
      program_held = 1;
      retry_expected = 1;
      #(2.0 * period_a);
    end
    for (int entry = 0; entry < 16; entry++)
      if (shadow_table[entry] !== cw_table[case_id][codeword][entry]) begin
        program_write(REG_TABLE + 7'(entry), {{8{cw_table[case_id][codeword][entry][7]}}, cw_table[case_id][codeword][entry]});
        if (epoch != core_reset_count)
          break;
      end
    if (epoch == core_reset_count && shadow_gains !== cw_gains[case_id][codeword])
      program_write(REG_GAINS, cw_gains[case_id][codeword]);
    if (epoch == core_reset_count && shadow_iterations !== cw_iterations[case_id][codeword])
      program_write(REG_ITERATIONS, cw_iterations[case_id][codeword]);
    if (epoch == core_reset_count)
      program_write(REG_COMMIT, 16'h0001);
    if (stopped) begin
      hold_a = 0;
      program_held = 0;
    end
    if (epoch == core_reset_count)
      confirm_applied($sformatf("programming %s codeword %0d", case_name[case_id], codeword));
    if (stopped)
      retry_expected = 0;
  endtask

  // Programs a held codeword once the codeword ahead of it has been swapped in.
  bit agent_hold;
  int agent_delay_words;                 // extra ext words to wait for, so the writes land mid-pass

  initial begin
    agent_hold = 0;
    agent_delay_words = 0;
    @(bench_go);
    forever begin
      @(posedge clk_ring_tb);
      for (int index = feed_head; index < feed_tail; index++)
        if (!agent_hold && feed_program[index] && feed_hold[index] >= 0 && swaps_seen >= feed_decode[index]) begin
          int epoch;
          int target;
          epoch = core_reset_count;
          target = ext_total + ((feed_decode[index] > 0) ? agent_delay_words : 0);
          while (ext_total < target && epoch == core_reset_count)
            @(posedge clk_ring_tb);
          if (epoch == core_reset_count)
            program_config(feed_case[index], feed_codeword[index]);
          if (epoch == core_reset_count)
            feed_hold[index] = -1;
                break;
        end
    end
  end
