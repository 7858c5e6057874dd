// Core end of the ring handshakes: write strobes in, status snapshots out.
module siso_ring_core (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_rst_n,
    input  wire        echo_rst_n,
    input  wire        write_request,
    input  wire [6:0]  write_addr,
    input  wire [15:0] write_data,
    output reg         write_ack,
    output reg         status_request,
    output reg  [23:0] status_data,
    input  wire        status_ack,
    output reg         wr_valid,
    output reg  [6:0]  wr_addr,
    output reg  [15:0] wr_data,
    input  wire [23:0] status_word
);

    wire ring_clear;
    wire request_seen;
    wire ack_seen;
    wire take;
    wire send;

    // HANDSHAKE CLEAR

    // ring_rst_n is synchronized to clk, so a ring reset clears this end on clock edges and the write
    // strobe changes only on them. The core reset alone clears it asynchronously.
    assign ring_clear = ~ring_rst_n;

    // These synchronizers are two stages longer than the ring reset copy in clk_core. The toggle
    // that a ring reset leaves on the ring end is then always cleared here before it can emerge.
    siso_sync_clear #(
        .STAGES (4)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (ring_clear),
        .d     (write_request),
        .q     (request_seen)
    );

    siso_sync_clear #(
        .STAGES (4)
    ) u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (ring_clear),
        .d     (status_ack),
        .q     (ack_seen)
    );

    // WRITE STROBE

    assign take = request_seen ^ write_ack;

    // The two toggles that the ring node synchronizes take the core reset only as the node sees it
    // (echo_rst_n), so the node has always cleared its end before a change that a core reset made can
    // reach a synchronizer stage there.
    always @(posedge clk or negedge echo_rst_n) begin
        if (!echo_rst_n) begin
            write_ack <= 1'b0;
        end else if (ring_clear) begin
            write_ack <= 1'b0;
        end else if (take) begin
            write_ack <= ~write_ack;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid <= 1'b0;
        end else if (ring_clear) begin
            wr_valid <= 1'b0;
        end else begin
            wr_valid <= take;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_addr <= 7'd0;
            wr_data <= 16'd0;
        end else if (take) begin
            wr_addr <= write_addr;
            wr_data <= write_data;
        end
    end

    // STATUS SNAPSHOT

    assign send = status_request == ack_seen;

    always @(posedge clk or negedge echo_rst_n) begin
        if (!echo_rst_n) begin
            status_request <= 1'b0;
        end else if (ring_clear) begin
            status_request <= 1'b0;
        end else if (send) begin
            status_request <= ~status_request;
        end
    end

    // no reset, so a reset on either side never changes a snapshot the ring may be sampling
    always @(posedge clk) begin
        if (send) begin
            status_data <= status_word;
        end
    end

endmodule
