// Unit testbench of one lane against vectors from the reference model.
`timescale 1ns / 1ps

module lane_tb;

    localparam MAX_CYCLES = 1 << 16;
    localparam MAX_EVENTS = 1 << 14;
    localparam MAX_ERRORS = 10;

    // Gated edges from taking a symbol to counting its result, as the control counts them
    localparam MW_LATENCY = 5;
    localparam EXT_LATENCY = 6;

    // VECTORS

    reg [255:0] stimulus [0:MAX_CYCLES-1];
    reg [31:0]  expected_mw [0:MAX_EVENTS-1];
    reg [11:0]  expected_end [0:MAX_EVENTS-1];
    reg [23:0]  expected_ext [0:MAX_EVENTS-1];
    reg [4:0]   expected_dec [0:MAX_EVENTS-1];
    reg [31:0]  sizes [0:4];

    // CLOCK, RESET AND GATE

    reg clk = 1'b0;
    reg rst_n = 1'b1;
    reg run = 1'b0;
    reg run_latched = 1'b0;
    wire gclk;

    always #4.5045 clk = ~clk;

    // Same behaviour as the latch-based gate cell: the enable passes while the clock is low
    always_latch begin
        if (!clk) begin
            run_latched = run;
        end
    end

    assign gclk = clk & run_latched;

    // LANE

    reg         table_load = 1'b0;
    reg [127:0] table_value = 128'd0;
    reg         in_valid = 1'b0;
    reg         in_first = 1'b0;
    reg         in_last = 1'b0;
    reg         in_backward = 1'b0;
    reg         in_final = 1'b0;
    reg [63:0]  in_count = 64'd0;
    reg [19:0]  in_apr = 20'd0;
    reg [11:0]  in_metric = 12'd0;
    reg [11:0]  start_metric = 12'd0;

    wire         branch_valid;
    wire         branch_first;
    wire         branch_last;
    wire         branch_backward;
    wire         branch_final;
    wire [63:0]  branch_count;
    wire [19:0]  branch_apr;
    wire [11:0]  branch_metric;
    wire [127:0] slot_llr;
    wire [111:0] apr_sum;
    wire         mw_valid;
    wire [31:0]  mw_data;
    wire         end_valid;
    wire [11:0]  end_metric;
    wire         ext_valid;
    wire [23:0]  ext_data;
    wire         dec_valid;
    wire [4:0]   dec_error;
    wire         busy;

    siso_branch u_branch (
        .clk             (clk),
        .gclk            (gclk),
        .rst_n           (rst_n),
        .table_load      (table_load),
        .table_value     (table_value),
        .in_valid        (in_valid),
        .in_first        (in_first),
        .in_last         (in_last),
        .in_backward     (in_backward),
        .in_final        (in_final),
        .in_count        (in_count),
        .in_apr          (in_apr),
        .in_metric       (in_metric),
        .branch_valid    (branch_valid),
        .branch_first    (branch_first),
        .branch_last     (branch_last),
        .branch_backward (branch_backward),
        .branch_final    (branch_final),
        .branch_count    (branch_count),
        .branch_apr      (branch_apr),
        .branch_metric   (branch_metric),
        .slot_llr        (slot_llr),
        .apr_sum         (apr_sum)
    );

    siso_engine u_engine (
        .gclk_sum        (gclk),
        .gclk_tree       (gclk),
        .gclk_terms      (gclk),
        .gclk_loop       (gclk),
        .rst_n           (rst_n),
        .start_metric    (start_metric),
        .branch_valid    (branch_valid),
        .branch_first    (branch_first),
        .branch_last     (branch_last),
        .branch_backward (branch_backward),
        .branch_final    (branch_final),
        .branch_count    (branch_count),
        .branch_apr      (branch_apr),
        .branch_metric   (branch_metric),
        .slot_llr        (slot_llr),
        .apr_sum         (apr_sum),
        .mw_valid        (mw_valid),
        .mw_data         (mw_data),
        .end_valid       (end_valid),
        .end_metric      (end_metric),
        .ext_valid       (ext_valid),
        .ext_data        (ext_data),
        .dec_valid       (dec_valid),
        .dec_error       (dec_error),
        .busy            (busy)
    );

    // STIMULUS

    integer cycle = 0;
    integer cycles;
    reg [255:0] word;

    // Inputs change on the falling edge, away from every sampling edge
    always @(negedge clk) begin
        if (rst_n && cycle < cycles) begin
            word = stimulus[cycle];
            run <= word[0];
            in_valid <= word[1];
            in_first <= word[2];
            in_last <= word[3];
            in_backward <= word[4];
            in_final <= word[5];
            table_load <= word[6];
            in_count <= word[71:8];
            in_apr <= word[91:72];
            in_metric <= word[103:92];
            start_metric <= word[115:104];
            table_value <= word[243:116];
            cycle <= cycle + 1;
        end else begin
            run <= 1'b0;
            in_valid <= 1'b0;
            table_load <= 1'b0;
        end
    end

    // CHECKS

    integer errors = 0;
    integer mw_count = 0;
    integer end_count = 0;
    integer ext_count = 0;
    integer dec_count = 0;
    integer taken = 0;
    integer completed = 0;
    integer edge_count = 0;
    integer taken_edge [0:MAX_CYCLES-1];
    integer last_edge [0:MAX_EVENTS-1];
    integer lasts = 0;

    task automatic mismatch(input string what, input integer index, input [31:0] seen, input [31:0] wanted);
        errors = errors + 1;
        $display("MISMATCH %s %0d at cycle %0d: got %h, expected %h", what, index, cycle, seen, wanted);
        if (errors >= MAX_ERRORS) begin
            $fatal(1, "lane_tb: too many mismatches");
        end
    endtask

    always @(posedge clk) begin
        if (rst_n) begin
            if ($isunknown({mw_valid, end_valid, ext_valid, dec_valid, busy})) begin
                mismatch("unknown control output", 0, 32'd0, 32'd0);
            end
            if (busy !== (taken != completed)) begin
                mismatch("busy", taken - completed, 32'(busy), 32'(taken != completed));
            end

            // An output counts only at an edge that reaches the lane
            if (run_latched) begin
                edge_count = edge_count + 1;
                if (in_valid) begin
                    taken_edge[taken] = edge_count;
                    taken = taken + 1;
                end
                if (in_valid && in_last) begin
                    last_edge[lasts] = edge_count;
                    lasts = lasts + 1;
                end
                // The last result of a backward pass can meet the first of the next forward pass, so ext goes first
                if (ext_valid) begin
                    if (ext_count >= sizes[3] || ext_data !== expected_ext[ext_count]) begin
                        mismatch("ext", ext_count, 32'(ext_data), 32'(expected_ext[ext_count]));
                    end
                    if (edge_count - taken_edge[completed] != EXT_LATENCY) begin
                        mismatch("ext latency", ext_count, 32'(edge_count - taken_edge[completed]), 32'(EXT_LATENCY));
                    end
                    ext_count = ext_count + 1;
                    completed = completed + 1;
                end
                if (mw_valid) begin
                    if (mw_count >= sizes[1] || mw_data !== expected_mw[mw_count]) begin
                        mismatch("mw", mw_count, 32'(mw_data), 32'(expected_mw[mw_count]));
                    end
                    if (edge_count - taken_edge[completed] != MW_LATENCY) begin
                        mismatch("mw latency", mw_count, 32'(edge_count - taken_edge[completed]), 32'(MW_LATENCY));
                    end
                    mw_count = mw_count + 1;
                    completed = completed + 1;
                end
                if (end_valid) begin
                    if (end_count >= sizes[2] || end_metric !== expected_end[end_count]) begin
                        mismatch("end", end_count, 32'(end_metric), 32'(expected_end[end_count]));
                    end
                    if (edge_count - last_edge[end_count] != MW_LATENCY) begin
                        mismatch("end latency", end_count, 32'(edge_count - last_edge[end_count]), 32'(MW_LATENCY));
                    end
                    end_count = end_count + 1;
                end
                if (dec_valid) begin
                    if (!ext_valid) begin
                        mismatch("dec without ext", dec_count, 32'd0, 32'd1);
                    end
                    if (dec_count >= sizes[4] || dec_error !== expected_dec[dec_count]) begin
                        mismatch("dec", dec_count, 32'(dec_error), 32'(expected_dec[dec_count]));
                    end
                    dec_count = dec_count + 1;
                end
            end
        end
    end

    // RUN

    string vectors = "build/rtl_engine/vectors";

    initial begin
        void'($value$plusargs("vectors=%s", vectors));
        $readmemh({vectors, "/lane_sizes.hex"}, sizes);
        cycles = sizes[0];
        if ($isunknown({sizes[0], sizes[1], sizes[2], sizes[3], sizes[4]}) || cycles == 0 || cycles > MAX_CYCLES
            || sizes[1] > MAX_EVENTS || sizes[2] > MAX_EVENTS || sizes[3] > MAX_EVENTS || sizes[4] > MAX_EVENTS) begin
            $fatal(1, "lane_tb: vector sizes missing or too large");
        end
        $readmemh({vectors, "/lane_stimulus.hex"}, stimulus, 0, cycles - 1);
        if (sizes[1] > 0) begin
            $readmemh({vectors, "/lane_mw.hex"}, expected_mw, 0, sizes[1] - 1);
        end
        if (sizes[2] > 0) begin
            $readmemh({vectors, "/lane_end.hex"}, expected_end, 0, sizes[2] - 1);
        end
        if (sizes[3] > 0) begin
            $readmemh({vectors, "/lane_ext.hex"}, expected_ext, 0, sizes[3] - 1);
        end
        if (sizes[4] > 0) begin
            $readmemh({vectors, "/lane_dec.hex"}, expected_dec, 0, sizes[4] - 1);
        end

        // A falling edge that every register sees, also in a four-state simulator
        #1;
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        wait (cycle == cycles);
        repeat (4) @(posedge clk);

        if (mw_count != sizes[1] || end_count != sizes[2] || ext_count != sizes[3] || dec_count != sizes[4]) begin
            $display("COUNT mw %0d/%0d end %0d/%0d ext %0d/%0d dec %0d/%0d", mw_count, sizes[1], end_count, sizes[2],
                     ext_count, sizes[3], dec_count, sizes[4]);
            errors = errors + 1;
        end
        if (errors != 0) begin
            $fatal(1, "lane_tb: FAIL, %0d errors", errors);
        end
        $display("lane_tb: PASS, %0d cycles, %0d mw, %0d end, %0d ext, %0d dec", cycles, mw_count, end_count,
                 ext_count, dec_count);
        $finish;
    end

endmodule
