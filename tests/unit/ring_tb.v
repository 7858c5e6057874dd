// Unit testbench for the ring node and its crossing into the core, with a small core model.
`timescale 1ns/1fs

module ring_tb;

    localparam real PERIOD_A    = 9.009;
    localparam real PERIOD_B    = 10.417;
    localparam real PERIOD_RING = 40.0;
    localparam real PERIOD_SCAN = 20.0;
    localparam real RESET_MIN   = 160.0;
    localparam real MIN_PHASE   = 4.5045;
    localparam real TOLERANCE   = 0.000002;

    reg         clk_a;
    reg         clk_b;
    reg         clk_ring;
    reg         clk_scan;
    reg         rst_core_n;
    reg         rst_ring_n;
    reg  [7:0]  ring_in;
    reg         ring_in_start;
    wire [7:0]  ring_out;
    wire        ring_out_start;

    wire        clk_core;
    wire        clk_ring_t;
    wire        rst_core_sync_n;
    wire        rst_ring_core_n;
    wire        rst_ring_sync_n;
    wire        rst_core_ring_n;
    wire        rst_core_echo_n;
    wire        en_a_core;
    wire        en_b_core;
    wire        write_request;
    wire [6:0]  write_addr;
    wire [15:0] write_data;
    wire        write_ack;
    wire        status_request;
    wire [23:0] status_data;
    wire        status_ack;
    wire        wr_valid;
    wire [6:0]  wr_addr;
    wire [15:0] wr_data;
    wire [23:0] status_word;

    // core model state
    reg         sel;
    reg         mode;
    reg  [15:0] applied;
    reg  [15:0] registers [0:127];

    // scoreboard of accepted writes, in order
    reg  [22:0] expected [0:255];
    integer     head;
    integer     tail;
    integer     strobes;
    integer     accepted;
    integer     retried;
    integer     errors;
    integer     seed;
    integer     trial;
    integer     count;
    integer     index;
    reg  [15:0] read_data;
    reg  [7:0]  response;
    reg  [7:0]  filler;
    reg  [1:0]  position;
    reg  [7:0]  previous_in;
    reg         previous_start;
    reg  [1:0]  previous_position;
    reg         previous_reset;
    reg         before_mode;
    integer     before_strobes;
    integer     trial_strobes;
    integer     landed;
    integer     dropped;
    reg         hold_a;
    reg         check_echo;
    real        offset;
    real        core_edge;
    reg         core_edge_seen;
    real        pulse_delay;
    integer     fall_edges;
    reg         fall_seen;
    integer     byte1_edge;
    integer     queue_reads;
    integer     edge_reads [0:9];     // reads per parity and byte-1 edge E1 to E5
    event       core_reset_pulse;

    siso_clocks u_clocks (
        .clk_a           (clk_a),
        .clk_b           (clk_b),
        .clk_ring        (clk_ring),
        .clk_scan        (clk_scan),
        .scan_mode       (1'b0),
        .rst_core_n      (rst_core_n),
        .rst_ring_n      (rst_ring_n),
        .sel             (sel),
        .clk_core        (clk_core),
        .clk_ring_t      (clk_ring_t),
        .rst_core_sync_n (rst_core_sync_n),
        .rst_ring_core_n (rst_ring_core_n),
        .rst_ring_sync_n (rst_ring_sync_n),
        .rst_core_ring_n (rst_core_ring_n),
        .rst_core_echo_n (rst_core_echo_n),
        .en_a_core       (en_a_core),
        .en_b_core       (en_b_core)
    );

    siso_ring dut (
        .clk            (clk_ring_t),
        .rst_n          (rst_ring_sync_n),
        .core_rst_n     (rst_core_ring_n),
        .ring_in        (ring_in),
        .ring_in_start  (ring_in_start),
        .ring_out       (ring_out),
        .ring_out_start (ring_out_start),
        .write_request  (write_request),
        .write_addr     (write_addr),
        .write_data     (write_data),
        .write_ack      (write_ack),
        .status_request (status_request),
        .status_data    (status_data),
        .status_ack     (status_ack)
    );

    siso_ring_core dut_core (
        .clk            (clk_core),
        .rst_n          (rst_core_sync_n),
        .ring_rst_n     (rst_ring_core_n),
        .echo_rst_n     (rst_core_echo_n),
        .write_request  (write_request),
        .write_addr     (write_addr),
        .write_data     (write_data),
        .write_ack      (write_ack),
        .status_request (status_request),
        .status_data    (status_data),
        .status_ack     (status_ack),
        .wr_valid       (wr_valid),
        .wr_addr        (wr_addr),
        .wr_data        (wr_data),
        .status_word    (status_word)
    );

    // CLOCKS

    // hold_a stops clk_a after its next falling edge, which stops clk_core in mode A
    initial begin
        clk_a = 1'b0;
        #(1.2347);
        forever begin
            clk_a = ~clk_a;
            #(PERIOD_A / 2.0);
            while (hold_a && !clk_a) begin
                #(PERIOD_A / 2.0);
            end
        end
    end

    initial begin
        clk_b = 1'b0;
        #(3.0011);
        forever begin
            clk_b = ~clk_b;
            #(PERIOD_B / 2.0);
        end
    end

    initial begin
        clk_ring = 1'b0;
        #(7.3);
        forever begin
            clk_ring = ~clk_ring;
            #(PERIOD_RING / 2.0);
        end
    end

    initial begin
        clk_scan = 1'b0;
        forever begin
            #(PERIOD_SCAN / 2.0);
            clk_scan = ~clk_scan;
        end
    end

    // CORE MODEL

    wire switch_done = sel ? (en_b_core & ~en_a_core) : (en_a_core & ~en_b_core);

    assign status_word = {applied, 4'd0, sel & switch_done, (sel != mode) | !switch_done, 1'b0, 1'b1};

    always @(posedge clk_core or negedge rst_core_sync_n) begin
        if (!rst_core_sync_n) begin
            sel <= 1'b0;
        end else if (switch_done && (mode != sel)) begin
            sel <= mode;
        end
    end

    always @(posedge clk_core or negedge rst_core_sync_n) begin
        if (!rst_core_sync_n) begin
            applied <= 16'd0;
            mode    <= 1'b0;
        end else if (wr_valid) begin
            applied <= applied + 16'd1;
            if (wr_addr == 7'h30) begin
                mode <= wr_data[0];
            end
        end
    end

    // CLOCK PULSE CHECK

    initial begin
        core_edge_seen = 1'b0;
    end

    always @(clk_core) begin
        if (core_edge_seen && ($realtime - core_edge < MIN_PHASE - TOLERANCE)) begin
            errors = errors + 1;
            $display("ERROR: clk_core phase of %0.6f ns ending at %0.3f ns", $realtime - core_edge, $realtime);
        end
        core_edge      = $realtime;
        core_edge_seen = 1'b1;
    end

    // SCOREBOARD

    always @(posedge clk_core) begin
        if (wr_valid) begin
            strobes = strobes + 1;
            registers[wr_addr] = wr_data;
            if (head == tail) begin
                errors = errors + 1;
                $display("ERROR: write strobe with nothing queued at %0.3f ns (addr %h data %h)", $realtime, wr_addr, wr_data);
            end else if (expected[head % 256] != {wr_addr, wr_data}) begin
                errors = errors + 1;
                $display("ERROR: write strobe %h/%h at %0.3f ns, expected %h", wr_addr, wr_data, $realtime, expected[head % 256]);
                head = head + 1;
            end else begin
                head = head + 1;
            end
        end
    end

    // A core reset discards every write that has not been applied yet. The core end sees a ring reset on
    // the third or fourth clk_core edge after its fall, so the write in the crossing may still land on
    // the first four edges, and only that one.
    integer ring_reset_edges;
    reg     ring_reset_window;

    initial begin
        ring_reset_edges  = 0;
        ring_reset_window = 1'b0;
    end

    always @(negedge rst_core_n) begin
        head = tail;
        ring_reset_window = 1'b0;
    end

    always @(negedge rst_ring_n) begin
        if (tail > head + 1) begin
            tail = head + 1;
        end
        ring_reset_edges  = 0;
        ring_reset_window = 1'b1;
    end

    always @(posedge clk_core) begin
        if (ring_reset_window) begin
            ring_reset_edges = ring_reset_edges + 1;
            #0.001;
            if (ring_reset_edges >= 4) begin
                head = tail;
                ring_reset_window = 1'b0;
            end
        end
    end

    // FORWARDING CHECK

    always @(posedge clk_ring_t) begin
        previous_in       = ring_in;
        previous_start    = ring_in_start;
        previous_position = position;
        previous_reset    = rst_ring_sync_n;
        if (!rst_ring_sync_n) begin
            position = 2'd0;
        end else if (ring_in_start) begin
            position = 2'd1;
        end else if (position != 2'd0) begin
            position = position + 2'd1;
        end
    end

    always @(negedge clk_ring_t) begin
        if (!previous_reset || !rst_ring_sync_n) begin
            if (!rst_ring_sync_n && (ring_out !== 8'h00 || ring_out_start !== 1'b0)) begin
                errors = errors + 1;
                $display("ERROR: ring output not quiet in ring reset at %0.3f ns", $realtime);
            end
        end else begin
            if (ring_out_start !== previous_start) begin
                errors = errors + 1;
                $display("ERROR: ring_out_start %b, expected %b at %0.3f ns", ring_out_start, previous_start, $realtime);
            end
            if ((previous_start || previous_position == 2'd0) && ring_out !== previous_in) begin
                errors = errors + 1;
                $display("ERROR: ring byte %h forwarded as %h at %0.3f ns", previous_in, ring_out, $realtime);
            end
        end
    end

    // CORE RESET PULSE

    always @(core_reset_pulse) begin
        #(pulse_delay);
        rst_core_n = 1'b0;
        #(RESET_MIN);
        rst_core_n = 1'b1;
    end

    always @(negedge rst_core_n) begin
        fall_edges = 0;
        fall_seen  = 1'b1;
    end

    always @(posedge clk_ring_t) begin
        fall_edges = fall_edges + 1;
    end

    // RING ACCESS TASKS

    task ring_byte;
        input  [7:0] value;
        input        start;
        output [7:0] out;
        begin
            ring_in       = value;
            ring_in_start = start;
            @(negedge clk_ring_t);
            out = ring_out;
        end
    endtask

    task idle_cycles;
        input integer cycles;
        integer step;
        begin
            for (step = 0; step < cycles; step = step + 1) begin
                filler        = filler + 8'd37;
                ring_in       = filler;
                ring_in_start = 1'b0;
                @(negedge clk_ring_t);
            end
        end
    endtask

    task message;
        input        is_write;
        input  [6:0] address;
        input [15:0] data;
        reg    [7:0] out0;
        reg    [7:0] out1;
        reg    [7:0] out2;
        reg    [7:0] out3;
        begin
            ring_byte({is_write, address}, 1'b1, out0);
            ring_byte(data[7:0], 1'b0, out1);
            ring_byte(data[15:8], 1'b0, out2);
            ring_byte(8'h00, 1'b0, out3);
            filler        = filler + 8'd37;
            ring_in       = filler;
            ring_in_start = 1'b0;
            read_data     = {out2, out1};
            response      = out3;
            if (check_echo && is_write && read_data !== data) begin
                errors = errors + 1;
                $display("ERROR: write data %h came back as %h at %0.3f ns", data, read_data, $realtime);
            end
            // a write accepted on the first clk_ring edges of a core reset is discarded with the queue
            if (is_write && response == 8'h01 && rst_core_n) begin
                expected[tail % 256] = {address, data};
                tail = tail + 1;
                accepted = accepted + 1;
            end
            if (response == 8'h02) begin
                retried = retried + 1;
            end
        end
    endtask

    task expect_read;
        input  [6:0] address;
        input [15:0] value;
        input  [7:0] code;
        begin
            message(1'b0, address, 16'h0000);
            if (read_data !== value || response !== code) begin
                errors = errors + 1;
                $display("ERROR: read %h gave %h/%h, expected %h/%h at %0.3f ns", address, read_data, response, value, code, $realtime);
            end
        end
    endtask

    task expect_write;
        input  [6:0] address;
        input [15:0] data;
        input  [7:0] code;
        begin
            message(1'b1, address, data);
            if (response !== code) begin
                errors = errors + 1;
                $display("ERROR: write %h answered %h, expected %h at %0.3f ns", address, response, code, $realtime);
            end
        end
    endtask

    // Polls APPLIED and STATUS until the snapshot matches the core model.
    task settle_status;
        integer polls;
        reg     matched;
        begin
            polls   = 0;
            matched = 1'b0;
            while (!matched && polls < 100) begin
                message(1'b0, 7'h02, 16'h0000);
                matched = (read_data === applied) && (response === 8'h01) && (head == tail);
                message(1'b0, 7'h01, 16'h0000);
                matched = matched && (read_data === {8'h00, status_word[7:0]}) && (response === 8'h01);
                idle_cycles(2);
                polls = polls + 1;
            end
            if (!matched) begin
                errors = errors + 1;
                $display("ERROR: status never settled (STATUS %h/%h, core %h %h, %0d writes outstanding) at %0.3f ns", read_data, response, applied, status_word[7:0], tail - head, $realtime);
            end
            expect_read(7'h03, 16'h0000, 8'h01);
        end
    endtask

    task check_quiet;
        input integer cycles;
        begin
            before_strobes = strobes;
            idle_cycles(cycles);
            if (strobes != before_strobes) begin
                errors = errors + 1;
                $display("ERROR: %0d write strobes with no write sent, by %0.3f ns", strobes - before_strobes, $realtime);
            end
        end
    endtask

    task burst;
        input integer writes;
        integer step;
        begin
            for (step = 0; step < writes; step = step + 1) begin
                message(1'b1, 7'h10 + (step % 16), 16'h1000 + step);
            end
        end
    endtask

    // One QUEUE read, sent right after the previous message. byte1_edge counts the clk_ring edges from
    // the last fall of rst_core_n to the one that sends byte 1, or is 0 if the reset has not fallen yet.
    task queue_read;
        input integer parity;
        reg [7:0] out0;
        reg [7:0] out1;
        reg [7:0] out2;
        reg [7:0] out3;
        begin
            ring_byte(8'h03, 1'b1, out0);
            ring_byte(8'h00, 1'b0, out1);
            byte1_edge = fall_seen ? fall_edges : 0;
            ring_byte(8'h00, 1'b0, out2);
            ring_byte(8'h00, 1'b0, out3);
            queue_reads = queue_reads + 1;
            if (byte1_edge >= 1 && byte1_edge <= 5) begin
                edge_reads[parity * 5 + byte1_edge - 1] = edge_reads[parity * 5 + byte1_edge - 1] + 1;
            end
            if ({out2, out1} !== 16'h0000 || out3 !== 8'h01) begin
                errors = errors + 1;
                $display("ERROR: QUEUE read with byte 1 on clk_ring edge %0d of a core reset after %0d writes gave %h/%h, expected 0000/01 at %0.3f ns",
                         byte1_edge, count, {out2, out1}, out3, $realtime);
            end
        end
    endtask

    // SEQUENCE

    initial begin
        errors        = 0;
        head          = 0;
        tail          = 0;
        strobes       = 0;
        accepted      = 0;
        retried       = 0;
        filler        = 8'h11;
        hold_a        = 1'b0;
        check_echo    = 1'b1;
        landed        = 0;
        dropped       = 0;
        fall_edges    = 0;
        fall_seen     = 1'b0;
        position      = 2'd0;
        seed          = 1;
        ring_in       = 8'h00;
        ring_in_start = 1'b0;
        rst_core_n    = 1'b0;
        rst_ring_n    = 1'b0;
        #(RESET_MIN);
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
        @(negedge clk_ring_t);
        idle_cycles(4);

        // READS AND ADDRESS DECODE
        expect_read(7'h00, 16'hC501, 8'h01);
        expect_read(7'h03, 16'h0000, 8'h01);
        settle_status;
        expect_read(7'h10, 16'h0000, 8'h03);
        expect_read(7'h31, 16'h0000, 8'h03);
        expect_read(7'h7f, 16'h0000, 8'h03);
        expect_write(7'h00, 16'h1234, 8'h03);
        expect_write(7'h02, 16'h1234, 8'h03);
        expect_write(7'h23, 16'h1234, 8'h03);
        expect_write(7'h40, 16'h1234, 8'h03);

        // SINGLE WRITES
        for (trial = 0; trial < 16; trial = trial + 1) begin
            expect_write(7'h10 + trial, 16'h0100 * trial + 8'h0f - trial, 8'h01);
            idle_cycles(6);
        end
        expect_write(7'h20, 16'h0084, 8'h01);
        idle_cycles(6);
        expect_write(7'h21, 16'h0003, 8'h01);
        idle_cycles(6);
        expect_write(7'h22, 16'h0001, 8'h01);
        idle_cycles(6);
        expect_write(7'h31, 16'h0001, 8'h01);
        settle_status;
        if (registers[7'h15] !== 16'h050a || registers[7'h21] !== 16'h0003) begin
            errors = errors + 1;
            $display("ERROR: core registers not written");
        end

        // EARLY START DROPS A MESSAGE
        ring_byte(8'h90, 1'b1, response);
        ring_byte(8'h55, 1'b0, response);
        ring_byte(8'h66, 1'b0, response);
        expect_write(7'h11, 16'hbeef, 8'h01);
        ring_byte(8'h92, 1'b1, response);
        ring_byte(8'h77, 1'b0, response);
        expect_read(7'h00, 16'hC501, 8'h01);
        settle_status;
        if (registers[7'h10] === 16'h6655 || registers[7'h12] === 16'h0077) begin
            errors = errors + 1;
            $display("ERROR: a dropped message was applied");
        end

        // QUEUE FULL
        // With clk_core stopped, the crossing register and three queue entries fill up.
        accepted = 0;
        retried  = 0;
        hold_a   = 1'b1;
        idle_cycles(2);
        burst(7);
        expect_read(7'h03, 16'h0004, 8'h01);
        if (retried != 3 || accepted != 4) begin
            errors = errors + 1;
            $display("ERROR: with the core stopped, 7 writes gave %0d accepted and %0d retried", accepted, retried);
        end
        hold_a = 1'b0;
        settle_status;
        accepted = 0;
        retried  = 0;
        burst(40);
        if (retried != 0) begin
            errors = errors + 1;
            $display("ERROR: back-to-back writes at full core rate gave %0d retries", retried);
        end
        settle_status;

        // CLOCK SWITCH WITH WRITES IN FLIGHT
        expect_write(7'h30, 16'h0001, 8'h01);
        burst(12);
        settle_status;
        if (sel !== 1'b1 || mode !== 1'b1) begin
            errors = errors + 1;
            $display("ERROR: core not on clock B after MODE write");
        end
        burst(12);
        expect_write(7'h30, 16'h0000, 8'h01);
        burst(12);
        settle_status;

        // CORE IN RESET
        // Writes queued at a core reset are dropped, and the ring answers retry while the core is held.
        for (trial = 0; trial < 24; trial = trial + 1) begin
            burst(1 + trial % 7);
            idle_cycles(trial % 3);
            #(trial * 1.713);
            rst_core_n = 1'b0;
            #(RESET_MIN);
            @(negedge clk_ring_t);
            expect_write(7'h12, 16'h2222, 8'h02);
            expect_read(7'h01, 16'h0003, 8'h01);
            expect_read(7'h02, 16'h0000, 8'h01);
            expect_read(7'h03, 16'h0000, 8'h01);
            rst_core_n = 1'b1;
            // first access right after the release; retry or done, and a done write must land
            message(1'b1, 7'h13, 16'h3300 + trial);
            if (response != 8'h01 && response != 8'h02) begin
                errors = errors + 1;
                $display("ERROR: write after core reset answered %h", response);
            end
            idle_cycles(8);
            expect_write(7'h14, 16'h4400 + trial, 8'h01);
            settle_status;
            if (mode !== 1'b0 || sel !== 1'b0) begin
                errors = errors + 1;
                $display("ERROR: core reset left clock B selected");
            end
        end

        // RING RESET WITH WRITES QUEUED
        for (trial = 0; trial < 24; trial = trial + 1) begin
            burst(1 + trial % 9);
            idle_cycles(trial % 2);
            #(trial * 2.131);
            rst_ring_n = 1'b0;
            #(RESET_MIN + trial * 0.37);
            rst_ring_n = 1'b1;
            @(negedge clk_ring_t);
            // a message that starts while the node's own reset is still held is lost
            check_echo = 1'b0;
            message(1'b1, 7'h15, 16'h5500 + trial);
            check_echo = 1'b1;
            if (ring_out_start !== 1'b0 || response == 8'h01) begin
                errors = errors + 1;
                $display("ERROR: message answered during ring reset release at %0.3f ns", $realtime);
            end
            check_quiet(12);
            expect_read(7'h03, 16'h0000, 8'h01);
            expect_write(7'h16, 16'h6600 + trial, 8'h01);
            settle_status;
        end

        // RING RESET AROUND A CORE WRITE
        // A write is accepted and a ring reset follows at a swept offset. The write must land
        // whole or not at all, never twice, and the mode must follow only an applied write.
        for (trial = 0; trial < 160; trial = trial + 1) begin
            settle_status;
            before_mode   = mode;
            trial_strobes = strobes;
            offset = trial * 1.7377;
            if (trial % 2 == 1) begin
                message(1'b1, 7'h30, {15'd0, ~mode});
            end else begin
                message(1'b1, 7'h17, 16'h7700 + trial);
            end
            if (response !== 8'h01) begin
                errors = errors + 1;
                $display("ERROR: write before ring reset answered %h", response);
            end
            #(offset);
            rst_ring_n = 1'b0;
            #(RESET_MIN);
            rst_ring_n = 1'b1;
            @(negedge clk_ring_t);
            check_quiet(30);
            if (strobes == trial_strobes) begin
                dropped = dropped + 1;
            end else begin
                landed = landed + 1;
            end
            if (strobes > trial_strobes + 1) begin
                errors = errors + 1;
                $display("ERROR: one write gave %0d strobes", strobes - trial_strobes);
            end
            if (trial % 2 == 1 && strobes == trial_strobes && mode !== before_mode) begin
                errors = errors + 1;
                $display("ERROR: mode changed by a ring reset");
            end
            if (trial % 2 == 1 && strobes != trial_strobes && mode === before_mode) begin
                errors = errors + 1;
                $display("ERROR: applied MODE write did not change the mode");
            end
        end

        // EACH RESET ALONE AFTER AN ODD AND AN EVEN WRITE COUNT
        // The first write goes out in the first ring cycle after the node sees both resets released.
        settle_status;
        for (trial = 0; trial < 16; trial = trial + 1) begin
            count = 1 + (trial / 2) % 4;
            for (index = 0; index < count; index = index + 1) begin
                expect_write(7'h18, 16'h8800 + index, 8'h01);
                idle_cycles(8);
            end
            settle_status;
            if (trial % 2 == 0) begin
                rst_ring_n = 1'b0;
            end else begin
                rst_core_n = 1'b0;
            end
            #(RESET_MIN + trial * 3.31);
            rst_ring_n = 1'b1;
            rst_core_n = 1'b1;
            wait (rst_ring_sync_n && rst_core_ring_n);
            @(negedge clk_ring_t);
            expect_write(7'h19, 16'h9900 + trial, 8'h01);
            settle_status;
            check_quiet(40);
        end

        // BOTH RESETS TOGETHER
        burst(6);
        rst_core_n = 1'b0;
        rst_ring_n = 1'b0;
        #(RESET_MIN);
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
        check_quiet(20);
        expect_write(7'h1a, 16'haaaa, 8'h01);
        settle_status;

        // QUEUE READS ACROSS A CORE RESET
        // After an odd or an even number of applied writes, QUEUE reads go out back to back and
        // rst_core_n falls at an offset swept over four clk_ring cycles, so that byte 1 of some read
        // passes on each edge of the reset. Nothing is queued or in the crossing, so every read, before,
        // during and after the reset, must give 0 with 0x01.
        rst_core_n = 1'b0;
        #(RESET_MIN);
        rst_core_n = 1'b1;
        wait (rst_core_ring_n);
        @(negedge clk_ring_t);
        settle_status;
        queue_reads = 0;
        for (index = 0; index < 10; index = index + 1) begin
            edge_reads[index] = 0;
        end
        for (trial = 0; trial < 96; trial = trial + 1) begin
            count = (trial % 2 == 0) ? 1 + 2 * ((trial / 2) % 2) : 2 + 2 * ((trial / 2) % 2);
            for (index = 0; index < count; index = index + 1) begin
                expect_write(7'h11, 16'hc000 + 16'h0100 * trial + index, 8'h01);
            end
            settle_status;
            fall_seen   = 1'b0;
            pulse_delay = 3.0 * PERIOD_RING + 4.0 * PERIOD_RING * (trial / 2) / 48.0 + 0.0317 * (trial % 7);
            -> core_reset_pulse;
            for (index = 0; index < 16; index = index + 1) begin
                queue_read(trial % 2);
            end
            idle_cycles(2);
            if (!rst_core_n || !rst_core_ring_n) begin
                errors = errors + 1;
                $display("ERROR: core reset still seen after the QUEUE reads at %0.3f ns", $realtime);
            end
            settle_status;
        end
        for (index = 0; index < 10; index = index + 1) begin
            if (edge_reads[index] == 0) begin
                errors = errors + 1;
                $display("ERROR: no QUEUE read with byte 1 on clk_ring edge %0d of a core reset after %0d writes",
                         index % 5 + 1, index < 5 ? 1 : 2);
            end
        end
        $display("ring_tb: %0d QUEUE reads across a core reset, byte 1 on edges 1 to 5: odd %0d %0d %0d %0d %0d, even %0d %0d %0d %0d %0d",
                 queue_reads, edge_reads[0], edge_reads[1], edge_reads[2], edge_reads[3], edge_reads[4],
                 edge_reads[5], edge_reads[6], edge_reads[7], edge_reads[8], edge_reads[9]);

        $display("ring_tb: %0d strobes checked, ring reset around a write: %0d landed, %0d dropped", strobes, landed, dropped);
        if (errors != 0) begin
            $display("ring_tb: FAIL with %0d errors", errors);
            $fatal(1, "ring_tb failed");
        end
        $display("ring_tb: PASS");
        $finish;
    end

endmodule
