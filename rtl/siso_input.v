// Slot-count input port, fill-bank writes and the state of both banks.
module siso_input (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ports_open,

    input  wire [63:0] cnt_data,
    input  wire        cnt_first,
    input  wire        cnt_valid,
    output reg         cnt_ready,

    input  wire        decode_done,     // decode bank drained, correction produced
    output wire        swap,            // full fill bank handed to the engines
    output wire        decode_bank,

    output wire        write_bank,
    output wire [3:0]  write_enable,    // one per segment
    output wire [9:0]  write_address,
    output wire [63:0] write_data,

    output wire        fill_busy,
    output wire        decoding,
    output wire        quiet
);

    localparam LAST_ADDRESS = 10'd944;

    localparam FILL_EMPTY   = 2'd0;
    localparam FILL_FILLING = 2'd1;
    localparam FILL_FULL    = 2'd2;

    localparam DECODE_EMPTY    = 2'd0;
    localparam DECODE_RUNNING  = 2'd1;
    localparam DECODE_FINISHED = 2'd2;

    // PORT REGISTERS

    reg [63:0] data_q;
    reg        first_q;
    reg        take_q;

    always @(posedge clk) begin
        data_q <= cnt_data;
        first_q <= cnt_first;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_q <= 1'b0;
        end else begin
            take_q <= cnt_valid & cnt_ready;
        end
    end

    // BANK STATE

    reg [1:0] fill_state;
    reg [1:0] decode_state;
    reg       fill_bank;
    reg [1:0] fill_segment;
    reg [9:0] fill_address;

    wire filling = fill_state == FILL_FILLING;
    wire store = take_q & (first_q | filling);
    wire last_symbol = (fill_segment == 2'd3) & (fill_address == LAST_ADDRESS);

    assign swap = (fill_state == FILL_FULL) & (decode_state != DECODE_RUNNING);

    reg [1:0] fill_state_next;
    reg [1:0] fill_segment_next;
    reg [9:0] fill_address_next;

    always @* begin
        fill_state_next = fill_state;
        fill_segment_next = fill_segment;
        fill_address_next = fill_address;

        if (swap) begin
            fill_state_next = FILL_EMPTY;
        end else if (take_q && first_q) begin
            fill_state_next = FILL_FILLING;
            fill_segment_next = 2'd0;
            fill_address_next = 10'd1;
        end else if (take_q && filling) begin
            if (last_symbol) begin
                fill_state_next = FILL_FULL;
            end else if (fill_address == LAST_ADDRESS) begin
                fill_segment_next = fill_segment + 2'd1;
                fill_address_next = 10'd0;
            end else begin
                fill_address_next = fill_address + 10'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_state <= FILL_EMPTY;
            fill_segment <= 2'd0;
            fill_address <= 10'd0;
            fill_bank <= 1'b0;
            decode_state <= DECODE_EMPTY;
        end else begin
            fill_state <= fill_state_next;
            fill_segment <= fill_segment_next;
            fill_address <= fill_address_next;

            if (swap) begin
                fill_bank <= ~fill_bank;
                decode_state <= DECODE_RUNNING;
            end else if (decode_done) begin
                decode_state <= DECODE_FINISHED;
            end
        end
    end

    // READY

    // The transfer on the next edge is only seen a cycle later, so ready drops for a cycle
    // whenever that transfer could be the last symbol and leave the bank full.
    wire open_next = (fill_state_next == FILL_EMPTY) | (fill_state_next == FILL_FILLING);
    wire last_next = (fill_state_next == FILL_FILLING) & (fill_segment_next == 2'd3) & (fill_address_next == LAST_ADDRESS);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cnt_ready <= 1'b0;
        end else begin
            cnt_ready <= ports_open & open_next & ~(cnt_ready & last_next);
        end
    end

    // FILL-BANK WRITE

    assign write_bank = fill_bank;
    assign write_address = first_q ? 10'd0 : fill_address;
    assign write_data = data_q;
    assign write_enable[0] = store & (first_q | (fill_segment == 2'd0));
    assign write_enable[1] = store & ~first_q & (fill_segment == 2'd1);
    assign write_enable[2] = store & ~first_q & (fill_segment == 2'd2);
    assign write_enable[3] = store & ~first_q & (fill_segment == 2'd3);

    // STATUS

    assign decode_bank = ~fill_bank;
    assign fill_busy = (fill_state == FILL_FILLING) | (fill_state == FILL_FULL);
    assign decoding = decode_state == DECODE_RUNNING;
    assign quiet = ~take_q & ~cnt_ready;

endmodule
