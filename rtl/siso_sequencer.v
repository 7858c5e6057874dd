// Pass and iteration sequencer with the run term, buffer addressing and the segment crossbar.
module siso_sequencer #(
    parameter ENGINES = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,

    input  wire                  start,
    input  wire                  decode_bank,
    input  wire [3:0]            iterations,
    input  wire                  hold,
    output reg                   run,
    output wire                  decode_done,

    // FILL SIDE
    input  wire                  write_bank,
    input  wire [3:0]            write_enable,
    input  wire [9:0]            write_address,

    // COUNT BUFFERS (bank * 4 + segment)
    output wire [7:0]            count_gate,
    output wire [7:0]            count_enable,
    output wire [7:0]            count_write,
    output wire [7:0]            count_read,
    output wire [79:0]           count_address,
    input  wire [511:0]          count_capture,

    // METRIC BUFFERS
    output wire [3:0]            metric_gate,
    output wire [3:0]            metric_enable,
    output wire [3:0]            metric_write,
    output wire [3:0]            metric_read,
    output wire [39:0]           metric_address,
    output wire [127:0]          metric_din,
    input  wire [127:0]          metric_capture,

    // A PRIORI WORDS
    output wire                  apr_pop,
    input  wire                  apr_available_next,
    input  wire [ENGINES*20-1:0] apr_head,

    // EXTRINSIC WORDS
    output wire                  ext_push,
    output wire [ENGINES*24-1:0] ext_push_data,
    output wire                  ext_push_first,
    output wire                  ext_push_last,
    input  wire                  ext_room,

    // DECISIONS
    output wire                  decision,
    output wire [ENGINES*5-1:0]  decision_error,
    input  wire                  tc_done,

    // LANE INPUTS
    output wire                  in_valid,
    output wire                  in_first,
    output wire                  in_last,
    output wire                  in_backward,
    output wire                  in_final,
    output wire [ENGINES*64-1:0] in_count,
    output wire [ENGINES*20-1:0] in_apr,
    output wire [ENGINES*12-1:0] in_metric,
    output wire [ENGINES*12-1:0] start_metric,

    // LANE OUTPUTS (valid bits of lane 0, the lanes run in lockstep)
    input  wire                  lane_mw_valid,
    input  wire [ENGINES*32-1:0] lane_mw_data,
    input  wire                  lane_end_valid,
    input  wire [ENGINES*12-1:0] lane_end_metric,
    input  wire                  lane_ext_valid,
    input  wire [ENGINES*24-1:0] lane_ext_data,
    input  wire                  lane_dec_valid,
    input  wire [ENGINES*5-1:0]  lane_dec_error
);

    localparam SEGMENT = 945;
    localparam SPAN = 3780 / ENGINES;
    localparam [9:0] LAST_ADDRESS = SEGMENT - 1;
    localparam [10:0] LAST_STEP = SPAN - 1;
    localparam [11:0] SEGMENT0_START = 12'd2047;

    localparam IDLE      = 3'd0;
    localparam FORWARD   = 3'd1;
    localparam FWD_DRAIN = 3'd2;
    localparam BACKWARD  = 3'd3;
    localparam BWD_DRAIN = 3'd4;
    localparam FINISH    = 3'd5;

    genvar e;
    genvar s;

    // PASS STATE

    reg [2:0]  phase;
    reg [3:0]  iteration;
    reg [10:0] step;
    reg [10:0] event_count;

    wire final_iteration = iteration >= iterations;
    wire first_iteration = iteration == 4'd1;
    wire reading = (phase == FORWARD) | (phase == BACKWARD);
    wire backward_phase = (phase == BACKWARD) | (phase == BWD_DRAIN);
    wire issue = run & reading;
    wire last_step = step == LAST_STEP;
    wire last_event = event_count == LAST_STEP;

    wire mw_event = run & lane_mw_valid;
    wire ext_event = run & lane_ext_valid;
    wire end_event = run & lane_end_valid;

    wire forward_done = (phase == FWD_DRAIN) & mw_event & last_event;
    wire backward_done = (phase == BWD_DRAIN) & ext_event & last_event;
    wire forward_start = ((phase == IDLE) & start) | (backward_done & ~final_iteration);
    wire backward_start = forward_done;

    reg [2:0] phase_next;

    always @* begin
        phase_next = phase;
        case (phase)
            IDLE: begin
                if (start) begin
                    phase_next = FORWARD;
                end
            end
            FORWARD: begin
                if (issue && last_step) begin
                    phase_next = FWD_DRAIN;
                end
            end
            FWD_DRAIN: begin
                if (forward_done) begin
                    phase_next = BACKWARD;
                end
            end
            BACKWARD: begin
                if (issue && last_step) begin
                    phase_next = BWD_DRAIN;
                end
            end
            BWD_DRAIN: begin
                if (backward_done) begin
                    phase_next = final_iteration ? FINISH : FORWARD;
                end
            end
            default: begin
                if (tc_done) begin
                    phase_next = IDLE;
                end
            end
        endcase
    end

    assign decode_done = (phase == FINISH) & tc_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            iteration <= 4'd1;
            step <= 11'd0;
            event_count <= 11'd0;
        end else begin
            phase <= phase_next;

            if (phase == IDLE) begin
                iteration <= 4'd1;
            end else if (forward_start) begin
                iteration <= iteration + 4'd1;
            end

            if (forward_start | backward_start) begin
                step <= 11'd0;
            end else if (issue) begin
                step <= step + 11'd1;
            end

            if (forward_start | backward_start) begin
                event_count <= 11'd0;
            end else if (mw_event | ext_event) begin
                event_count <= event_count + 11'd1;
            end
        end
    end

    // STAGE FLAGS

    // Stage 1 holds what the SRAMs are reading, stage 2 what the capture registers hold.
    // Both move only on run edges, together with the buffers and the lanes.
    reg valid_1;
    reg first_1;
    reg last_1;
    reg backward_1;
    reg final_1;
    reg apr_1;
    reg valid_2;
    reg first_2;
    reg last_2;
    reg backward_2;
    reg final_2;
    reg apr_2;

    wire issue_backward = phase == BACKWARD;
    wire issue_apr = (phase == FORWARD) & ~first_iteration;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            first_1 <= 1'b0;
            last_1 <= 1'b0;
            backward_1 <= 1'b0;
            final_1 <= 1'b0;
            apr_1 <= 1'b0;
            valid_2 <= 1'b0;
            first_2 <= 1'b0;
            last_2 <= 1'b0;
            backward_2 <= 1'b0;
            final_2 <= 1'b0;
            apr_2 <= 1'b0;
        end else if (run) begin
            valid_1 <= reading;
            first_1 <= reading & (step == 11'd0);
            last_1 <= reading & last_step;
            backward_1 <= issue_backward;
            final_1 <= final_iteration;
            apr_1 <= issue_apr;
            valid_2 <= valid_1;
            first_2 <= first_1;
            last_2 <= last_1;
            backward_2 <= backward_1;
            final_2 <= final_1;
            apr_2 <= apr_1;
        end
    end

    assign in_valid = valid_2;
    assign in_first = first_2;
    assign in_last = last_2;
    assign in_backward = backward_2;
    assign in_final = final_2;

    // RUN TERM

    // run is the only enable of the lane gates and of the decode bank's gates and reads, so
    // SRAM words, capture registers and lane stages always move together. It is computed
    // from registered buffer levels only.
    wire apr_2_next = run ? apr_1 : apr_2;
    wire apr_ok = ~apr_2_next | apr_available_next;
    wire ext_ok = ~backward_phase | ext_room;
    wire active_next = (phase_next != IDLE) & (phase_next != FINISH);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run <= 1'b0;
        end else begin
            run <= active_next & ~hold & apr_ok & ext_ok;
        end
    end

    assign apr_pop = run & apr_2;

    // ENGINE POSITIONS

    wire [9:0] read_address [0:ENGINES-1];
    wire [1:0] read_segment [0:ENGINES-1];
    wire [9:0] store_address [0:ENGINES-1];
    wire [1:0] store_segment [0:ENGINES-1];

    generate
        if (ENGINES == 3) begin : g_spans
            // Spans cross segment edges at a different step in each engine.
            for (e = 0; e < ENGINES; e = e + 1) begin : g_engine
                localparam [9:0] FIRST_ADDRESS = (e * SPAN) % SEGMENT;
                localparam [1:0] FIRST_SEGMENT = (e * SPAN) / SEGMENT;
                localparam [9:0] END_ADDRESS = (e * SPAN + SPAN - 1) % SEGMENT;
                localparam [1:0] END_SEGMENT = (e * SPAN + SPAN - 1) / SEGMENT;

                reg [9:0] address_q;
                reg [1:0] segment_q;
                reg [9:0] store_address_q;
                reg [1:0] store_segment_q;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        address_q <= 10'd0;
                        segment_q <= 2'd0;
                        store_address_q <= 10'd0;
                        store_segment_q <= 2'd0;
                    end else begin
                        if (forward_start) begin
                            address_q <= FIRST_ADDRESS;
                            segment_q <= FIRST_SEGMENT;
                        end else if (backward_start) begin
                            address_q <= END_ADDRESS;
                            segment_q <= END_SEGMENT;
                        end else if (issue && issue_backward) begin
                            address_q <= (address_q == 10'd0) ? LAST_ADDRESS : address_q - 10'd1;
                            segment_q <= (address_q == 10'd0) ? segment_q - 2'd1 : segment_q;
                        end else if (issue) begin
                            address_q <= (address_q == LAST_ADDRESS) ? 10'd0 : address_q + 10'd1;
                            segment_q <= (address_q == LAST_ADDRESS) ? segment_q + 2'd1 : segment_q;
                        end

                        if (forward_start) begin
                            store_address_q <= FIRST_ADDRESS;
                            store_segment_q <= FIRST_SEGMENT;
                        end else if (mw_event) begin
                            store_address_q <= (store_address_q == LAST_ADDRESS) ? 10'd0 : store_address_q + 10'd1;
                            store_segment_q <= (store_address_q == LAST_ADDRESS) ? store_segment_q + 2'd1 : store_segment_q;
                        end
                    end
                end

                assign read_address[e] = address_q;
                assign read_segment[e] = segment_q;
                assign store_address[e] = store_address_q;
                assign store_segment[e] = store_segment_q;
            end
        end else begin : g_segments
            // Spans are whole segments, so every engine shares one address and one half bit.
            reg [9:0] address_q;
            reg       half_q;
            reg [9:0] store_address_q;
            reg       store_half_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    address_q <= 10'd0;
                    half_q <= 1'b0;
                    store_address_q <= 10'd0;
                    store_half_q <= 1'b0;
                end else begin
                    if (forward_start) begin
                        address_q <= 10'd0;
                        half_q <= 1'b0;
                    end else if (backward_start) begin
                        address_q <= LAST_ADDRESS;
                        half_q <= ENGINES == 2;
                    end else if (issue && issue_backward) begin
                        address_q <= (address_q == 10'd0) ? LAST_ADDRESS : address_q - 10'd1;
                        half_q <= (address_q == 10'd0) ? 1'b0 : half_q;
                    end else if (issue) begin
                        address_q <= (address_q == LAST_ADDRESS) ? 10'd0 : address_q + 10'd1;
                        half_q <= (address_q == LAST_ADDRESS) ? 1'b1 : half_q;
                    end

                    if (forward_start) begin
                        store_address_q <= 10'd0;
                        store_half_q <= 1'b0;
                    end else if (mw_event) begin
                        store_address_q <= (store_address_q == LAST_ADDRESS) ? 10'd0 : store_address_q + 10'd1;
                        store_half_q <= (store_address_q == LAST_ADDRESS) ? 1'b1 : store_half_q;
                    end
                end
            end

            for (e = 0; e < ENGINES; e = e + 1) begin : g_engine
                localparam [1:0] BASE = e * (4 / ENGINES);

                assign read_address[e] = address_q;
                assign store_address[e] = store_address_q;
                if (ENGINES == 4) begin : g_fixed
                    assign read_segment[e] = BASE;
                    assign store_segment[e] = BASE;
                end else begin : g_half
                    assign read_segment[e] = BASE | {1'b0, half_q};
                    assign store_segment[e] = BASE | {1'b0, store_half_q};
                end
            end
        end
    endgenerate

    // SEGMENT CROSSBAR

    // At most one engine sits in a segment at any step, so an AND-OR select is enough.
    reg [3:0]   read_owned;
    reg [3:0]   store_owned;
    reg [39:0]  read_address_segment;
    reg [39:0]  store_address_segment;
    reg [127:0] store_data_segment;
    integer     engine;
    integer     segment;

    always @* begin
        read_owned = 4'd0;
        store_owned = 4'd0;
        read_address_segment = 40'd0;
        store_address_segment = 40'd0;
        store_data_segment = 128'd0;
        for (segment = 0; segment < 4; segment = segment + 1) begin
            for (engine = 0; engine < ENGINES; engine = engine + 1) begin
                if (read_segment[engine] == segment) begin
                    read_owned[segment] = 1'b1;
                    read_address_segment[segment*10 +: 10] = read_address_segment[segment*10 +: 10] | read_address[engine];
                end
                if (store_segment[engine] == segment) begin
                    store_owned[segment] = 1'b1;
                    store_address_segment[segment*10 +: 10] = store_address_segment[segment*10 +: 10] | store_address[engine];
                    store_data_segment[segment*32 +: 32] = store_data_segment[segment*32 +: 32] | lane_mw_data[engine*32 +: 32];
                end
            end
        end
    end

    // COUNT BUFFERS

    reg [3:0] count_pending;
    reg [3:0] metric_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_pending <= 4'd0;
            metric_pending <= 4'd0;
        end else if (run) begin
            count_pending <= {4{reading}} & read_owned;
            metric_pending <= {4{issue_backward}} & read_owned;
        end
    end

    generate
        for (s = 0; s < 8; s = s + 1) begin : g_count
            localparam BANK = s / 4;
            localparam SEGMENT_INDEX = s % 4;

            wire fill = write_bank == BANK;
            wire read_here = reading & read_owned[SEGMENT_INDEX];

            // The gate stays open one run cycle past the last read so the capture register takes its word.
            assign count_gate[s] = fill ? write_enable[SEGMENT_INDEX] : run & (read_here | count_pending[SEGMENT_INDEX]);
            assign count_read[s] = ~fill & run & read_here;
            assign count_write[s] = fill & write_enable[SEGMENT_INDEX];
            assign count_enable[s] = count_read[s] | count_write[s];
            assign count_address[s*10 +: 10] = fill ? write_address : read_address_segment[SEGMENT_INDEX*10 +: 10];
        end
    endgenerate

    // METRIC BUFFERS

    generate
        for (s = 0; s < 4; s = s + 1) begin : g_metric
            wire read_here = issue_backward & read_owned[s];
            wire store_here = lane_mw_valid & store_owned[s];

            assign metric_gate[s] = run & (store_here | read_here | metric_pending[s]);
            assign metric_read[s] = run & read_here;
            assign metric_write[s] = run & store_here;
            assign metric_enable[s] = metric_read[s] | metric_write[s];
            assign metric_address[s*10 +: 10] = issue_backward ? read_address_segment[s*10 +: 10] : store_address_segment[s*10 +: 10];
            assign metric_din[s*32 +: 32] = store_data_segment[s*32 +: 32];
        end
    endgenerate

    // LANE DATA

    // The capture registers hold words read two run edges earlier, so the segment of each
    // engine travels along with the stage flags.
    wire [1:0] capture_segment [0:ENGINES-1];

    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : g_lane
            if (ENGINES == 4) begin : g_fixed
                assign capture_segment[e] = e;
            end else begin : g_moving
                reg [1:0] segment_1;
                reg [1:0] segment_2;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        segment_1 <= 2'd0;
                        segment_2 <= 2'd0;
                    end else if (run) begin
                        segment_1 <= read_segment[e];
                        segment_2 <= segment_1;
                    end
                end

                assign capture_segment[e] = segment_2;
            end

            wire [8:0]  count_index = {decode_bank, capture_segment[e], 6'd0};
            wire [6:0]  metric_index = {capture_segment[e], 5'd0};
            wire [31:0] metric_word = metric_capture[metric_index +: 32];

            assign in_count[e*64 +: 64] = count_capture[count_index +: 64];
            assign in_metric[e*12 +: 12] = metric_word[31:20];
            assign in_apr[e*20 +: 20] = backward_2 ? metric_word[19:0] :
                                        apr_2 ? apr_head[e*20 +: 20] : 20'd0;
        end
    endgenerate

    // BOUNDARY METRICS

    // The ends of this iteration become the neighbours' starts in the next one. Starts are
    // loaded when a pass begins and held until the next pass begins.
    reg [ENGINES*12-1:0] forward_end;
    reg [ENGINES*12-1:0] backward_end;
    reg [ENGINES*12-1:0] start_q;
    wire [ENGINES*12-1:0] forward_start_metric;
    wire [ENGINES*12-1:0] backward_start_metric;

    wire forward_phase = (phase == FORWARD) | (phase == FWD_DRAIN);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forward_end <= {ENGINES*12{1'b0}};
            backward_end <= {ENGINES*12{1'b0}};
        end else if (end_event && forward_phase) begin
            forward_end <= lane_end_metric;
        end else if (end_event) begin
            backward_end <= lane_end_metric;
        end
    end

    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : g_boundary
            if (e == 0) begin : g_west
                assign forward_start_metric[e*12 +: 12] = SEGMENT0_START;
            end else begin : g_west_neighbour
                assign forward_start_metric[e*12 +: 12] = (phase == IDLE) ? 12'd0 : forward_end[(e-1)*12 +: 12];
            end

            if (e == ENGINES - 1) begin : g_east
                assign backward_start_metric[e*12 +: 12] = 12'd0;
            end else begin : g_east_neighbour
                assign backward_start_metric[e*12 +: 12] = first_iteration ? 12'd0 : backward_end[(e+1)*12 +: 12];
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_q <= {ENGINES*12{1'b0}};
        end else if (forward_start) begin
            start_q <= forward_start_metric;
        end else if (backward_start) begin
            start_q <= backward_start_metric;
        end
    end

    assign start_metric = start_q;

    // OUTPUT WORDS

    assign ext_push = ext_event;
    assign ext_push_data = lane_ext_data;
    assign ext_push_first = event_count == 11'd0;
    assign ext_push_last = final_iteration;

    assign decision = run & lane_dec_valid;
    assign decision_error = lane_dec_error;

endmodule
