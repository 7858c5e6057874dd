// Programmed registers of the core, status word and the quiesced clock switch.
module siso_core_regs (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         wr_valid,
    input  wire [6:0]   wr_addr,
    input  wire [15:0]  wr_data,
    output wire [23:0]  status_word,     // APPLIED, STATUS

    input  wire         swap,
    output wire [127:0] table_shadow,
    output wire         table_load,
    output reg  [7:0]   gains,
    output reg  [3:0]   iterations,

    output wire         ports_open,
    output wire         hold,            // stop the engines for a switch
    input  wire         quiet,           // no transfer or SRAM access in flight
    input  wire         fill_busy,
    input  wire         decoding,

    output reg          sel,
    input  wire         en_a_core,
    input  wire         en_b_core
);

    localparam SWITCH_IDLE  = 2'd0;
    localparam SWITCH_DRAIN = 2'd1;
    localparam SWITCH_WAIT  = 2'd2;

    // WRITE DECODE

    wire write_table      = wr_valid & (wr_addr[6:4] == 3'b001);
    wire write_gains      = wr_valid & (wr_addr == 7'h20);
    wire write_iterations = wr_valid & (wr_addr == 7'h21);
    wire write_commit     = wr_valid & (wr_addr == 7'h22);
    wire write_mode       = wr_valid & (wr_addr == 7'h30);
    wire write_ports      = wr_valid & (wr_addr == 7'h31);

    reg commit_pending;

    // Shadow writes are dropped while a commit waits for its swap.
    wire write_shadow = (write_table | write_gains | write_iterations) & ~commit_pending;
    wire applied = write_shadow | write_commit | write_mode | write_ports;

    // SHADOW AND WORKING COPIES

    localparam [127:0] TABLE_DEFAULT = 128'h70686058_50484038_30282018_100800f8;

    reg [127:0] table_q;
    reg [7:0]   gains_shadow;
    reg [3:0]   iterations_shadow;

    // One enable per entry, because an indexed part-select under an asynchronous
    // reset was read by one front end as clearing the other entries.
    integer entry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_q <= TABLE_DEFAULT;
        end else begin
            for (entry = 0; entry < 16; entry = entry + 1) begin
                if (write_shadow && write_table && (wr_addr[3:0] == entry)) begin
                    table_q[entry*8 +: 8] <= wr_data[7:0];
                end
            end
        end
    end

    assign table_shadow = table_q;
    assign table_load = swap & commit_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gains_shadow <= 8'h84;
            iterations_shadow <= 4'd2;
            gains <= 8'h84;
            iterations <= 4'd2;
            commit_pending <= 1'b0;
        end else begin
            if (write_shadow && write_gains) begin
                gains_shadow <= wr_data[7:0];
            end
            if (write_shadow && write_iterations) begin
                iterations_shadow <= wr_data[3:0];
            end

            if (table_load) begin
                gains <= gains_shadow;
                iterations <= iterations_shadow;
            end

            if (table_load) begin
                commit_pending <= 1'b0;
            end else if (write_commit && wr_data[0]) begin
                commit_pending <= 1'b1;
            end
        end
    end

    // APPLIED COUNT

    reg [15:0] applied_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            applied_count <= 16'd0;
        end else if (applied) begin
            applied_count <= applied_count + 16'd1;
        end
    end

    // MODE SWITCH

    reg       mode;
    reg       ports;
    reg [1:0] switch_state;

    wire switch_done = sel ? (en_b_core & ~en_a_core) : (en_a_core & ~en_b_core);
    wire switch_start = (switch_state == SWITCH_IDLE) & (mode != sel) & switch_done;
    wire switch_apply = (switch_state == SWITCH_DRAIN) & quiet;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode <= 1'b0;
            sel <= 1'b0;
            switch_state <= SWITCH_IDLE;
        end else begin
            if (write_mode) begin
                mode <= wr_data[0];
            end

            case (switch_state)
                SWITCH_IDLE: begin
                    if (switch_start) begin
                        switch_state <= SWITCH_DRAIN;
                    end
                end
                SWITCH_DRAIN: begin
                    if (quiet) begin
                        sel <= ~sel;
                        switch_state <= SWITCH_WAIT;
                    end
                end
                default: begin
                    if (switch_done) begin
                        switch_state <= SWITCH_IDLE;
                    end
                end
            endcase
        end
    end

    // A PORTS write during a switch is applied but cannot open the ports before the new
    // clock runs, and the select change clears it again.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ports <= 1'b0;
        end else if (switch_start | switch_apply) begin
            ports <= 1'b0;
        end else if (write_ports) begin
            ports <= wr_data[0];
        end
    end

    wire switching = (switch_state != SWITCH_IDLE) | (mode != sel);

    assign ports_open = ports & (switch_state == SWITCH_IDLE);
    // The lanes stay held until the ports reopen, so that a pass which needs no port
    // (the first forward pass) does not run on while the neighbours still switch.
    assign hold = (switch_state != SWITCH_IDLE) | ~ports;

    // STATUS

    wire [7:0] status;

    assign status[0] = ~ports_open & quiet;
    assign status[1] = 1'b0;
    assign status[2] = switching;
    assign status[3] = sel & switch_done;
    assign status[4] = commit_pending;
    assign status[5] = ports_open;
    assign status[6] = fill_busy;
    assign status[7] = decoding;

    assign status_word = {applied_count, status};

endmodule
