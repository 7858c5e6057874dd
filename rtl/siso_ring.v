// Register ring node with the ring end of the write queue and status handshakes.
module siso_ring (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_rst_n,
    input  wire [7:0]  ring_in,
    input  wire        ring_in_start,
    output reg  [7:0]  ring_out,
    output reg         ring_out_start,
    output reg         write_request,
    output reg  [6:0]  write_addr,
    output reg  [15:0] write_data,
    input  wire        write_ack,
    input  wire        status_request,
    input  wire [23:0] status_data,
    output reg         status_ack
);

    localparam [15:0] ID_VALUE      = 16'hC501;
    localparam [7:0]  RESP_DONE     = 8'h01;
    localparam [7:0]  RESP_RETRY    = 8'h02;
    localparam [7:0]  RESP_BAD_ADDR = 8'h03;
    localparam [1:0]  IDLE          = 2'd0;
    localparam [1:0]  BYTE1         = 2'd1;
    localparam [1:0]  BYTE2         = 2'd2;
    localparam [1:0]  BYTE3         = 2'd3;

    reg  [1:0]  position;         // next byte of the current message
    reg  [7:0]  header;
    reg  [7:0]  data_low;
    reg  [7:0]  data_high;
    reg  [7:0]  read_high;        // upper read byte, frozen when the lower one leaves
    reg  [1:0]  read_response;
    reg  [22:0] entry0;           // {addr, data}; the crossing register is the fourth entry
    reg  [22:0] entry1;
    reg  [22:0] entry2;
    reg  [1:0]  fifo_count;
    reg  [1:0]  fifo_read;
    reg  [1:0]  fifo_write;
    reg  [15:0] mirror_applied;
    reg  [7:0]  mirror_status;
    reg         mirror_valid;

    wire        core_clear;
    wire        ack_seen;
    wire        status_seen;
    wire        is_write;
    wire [6:0]  address;
    wire        readable;
    wire        writable;
    wire        busy;
    wire [2:0]  queued;
    wire        full;
    wire        load;
    wire        push;
    wire        status_take;

    reg  [22:0] head_entry;
    reg  [15:0] read_value;
    reg  [1:0]  read_code;
    reg  [7:0]  write_code;
    reg  [7:0]  next_out;

    // HANDSHAKE CLEAR

    // core_rst_n is synchronized to clk. The core reset therefore clears the queue and this end of the
    // handshakes on clock edges, and the read data and responses see it change only on them.
    assign core_clear = ~core_rst_n;

    siso_sync_clear u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (core_clear),
        .d     (write_ack),
        .q     (ack_seen)
    );

    siso_sync_clear u_status_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (core_clear),
        .d     (status_request),
        .q     (status_seen)
    );

    // MESSAGE DECODE

    assign is_write = header[7];
    assign address  = header[6:0];
    assign readable = address <= 7'h03;
    assign writable = (address[6:4] == 3'h1) || (address == 7'h20) || (address == 7'h21) || (address == 7'h22)
                   || (address == 7'h30) || (address == 7'h31);

    // READ DATA

    // The core sends no snapshot while it is held in reset, so the node answers for it then
    // (idle, in reset, nothing applied). After either reset, STATUS and APPLIED are answered
    // with retry until the first snapshot has arrived.
    always @* begin
        read_value = 16'h0000;
        read_code  = RESP_DONE[1:0];
        if (!readable) begin
            read_code = RESP_BAD_ADDR[1:0];
        end else if (address == 7'h00) begin
            read_value = ID_VALUE;
        end else if (address == 7'h03) begin
            read_value = {13'd0, queued};
        end else if (core_clear) begin
            read_value = (address == 7'h01) ? 16'h0003 : 16'h0000;
        end else if (!mirror_valid) begin
            read_code = RESP_RETRY[1:0];
        end else if (address == 7'h01) begin
            read_value = {8'h00, mirror_status};
        end else begin
            read_value = mirror_applied;
        end
    end

    // WRITE QUEUE

    assign busy   = write_request ^ ack_seen;
    assign queued = {1'b0, fifo_count} + {2'b00, busy};
    assign full   = queued == 3'd4;
    assign load   = !busy && (fifo_count != 2'd0);

    always @* begin
        if (!writable) begin
            write_code = RESP_BAD_ADDR;
        end else if (core_clear || full) begin
            write_code = RESP_RETRY;
        end else begin
            write_code = RESP_DONE;
        end
    end

    assign push = (position == BYTE3) && !ring_in_start && is_write && (write_code == RESP_DONE);

    // OUTPUT BYTE

    always @* begin
        next_out = ring_in;
        if (!ring_in_start) begin
            case (position)
                BYTE1: begin
                    if (!is_write) begin
                        next_out = read_value[7:0];
                    end
                end
                BYTE2: begin
                    if (!is_write) begin
                        next_out = read_high;
                    end
                end
                BYTE3: begin
                    if (is_write) begin
                        next_out = write_code;
                    end else begin
                        next_out = {6'd0, read_response};
                    end
                end
                default: begin
                    next_out = ring_in;
                end
            endcase
        end
    end

    // MESSAGE STATE

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_out       <= 8'h00;
            ring_out_start <= 1'b0;
            position         <= IDLE;
            header         <= 8'h00;
            data_low       <= 8'h00;
            data_high      <= 8'h00;
            read_high      <= 8'h00;
            read_response  <= 2'd0;
        end else begin
            ring_out       <= next_out;
            ring_out_start <= ring_in_start;
            if (ring_in_start) begin
                position <= BYTE1;
                header <= ring_in;
            end else begin
                case (position)
                    BYTE1: begin
                        position        <= BYTE2;
                        data_low      <= ring_in;
                        read_high     <= read_value[15:8];
                        read_response <= read_code;
                    end
                    BYTE2: begin
                        position    <= BYTE3;
                        data_high <= ring_in;
                    end
                    default: begin
                        position <= IDLE;
                    end
                endcase
            end
        end
    end

    // QUEUE STATE

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_count    <= 2'd0;
            fifo_read     <= 2'd0;
            fifo_write    <= 2'd0;
            write_request <= 1'b0;
        end else if (core_clear) begin
            fifo_count    <= 2'd0;
            fifo_read     <= 2'd0;
            fifo_write    <= 2'd0;
            write_request <= 1'b0;
        end else begin
            if (push) begin
                fifo_write <= (fifo_write == 2'd2) ? 2'd0 : fifo_write + 2'd1;
            end
            if (load) begin
                fifo_read     <= (fifo_read == 2'd2) ? 2'd0 : fifo_read + 2'd1;
                write_request <= ~write_request;
            end
            if (push && !load) begin
                fifo_count <= fifo_count + 2'd1;
            end else if (load && !push) begin
                fifo_count <= fifo_count - 2'd1;
            end
        end
    end

    // Queue storage and the crossing register carry no reset. A ring reset must never change
    // the address or data while the core may be sampling them.
    always @(posedge clk) begin
        if (push && fifo_write == 2'd0) begin
            entry0 <= {address, data_high, data_low};
        end
        if (push && fifo_write == 2'd1) begin
            entry1 <= {address, data_high, data_low};
        end
        if (push && fifo_write == 2'd2) begin
            entry2 <= {address, data_high, data_low};
        end
    end

    always @* begin
        case (fifo_read)
            2'd0:    head_entry = entry0;
            2'd1:    head_entry = entry1;
            default: head_entry = entry2;
        endcase
    end

    always @(posedge clk) begin
        if (load) begin
            write_addr <= head_entry[22:16];
            write_data <= head_entry[15:0];
        end
    end

    // STATUS MIRROR

    assign status_take = status_seen ^ status_ack;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_ack   <= 1'b0;
            mirror_valid <= 1'b0;
        end else if (core_clear) begin
            status_ack   <= 1'b0;
            mirror_valid <= 1'b0;
        end else if (status_take) begin
            status_ack   <= ~status_ack;
            mirror_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (status_take) begin
            mirror_applied <= status_data[23:8];
            mirror_status  <= status_data[7:0];
        end
    end

endmodule
