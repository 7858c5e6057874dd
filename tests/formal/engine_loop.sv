// Recursion engine with and without the valid condition on the loop metric, fed one stream.
module engine_loop_proof (
    input wire         clk,
    input wire         rst_n,
    input wire [11:0]  start_metric,
    input wire         branch_valid,
    input wire         branch_first,
    input wire         branch_last,
    input wire         branch_backward,
    input wire         branch_final,
    input wire [63:0]  branch_count,
    input wire [19:0]  branch_apr,
    input wire [11:0]  branch_metric,
    input wire [127:0] slot_llr,
    input wire [111:0] apr_sum
);

    wire        mw_valid_rtl;
    wire [31:0] mw_data_rtl;
    wire        end_valid_rtl;
    wire [11:0] end_metric_rtl;
    wire        ext_valid_rtl;
    wire [23:0] ext_data_rtl;
    wire        dec_valid_rtl;
    wire [4:0]  dec_error_rtl;
    wire        busy_rtl;
    wire        mw_valid_mutant;
    wire [31:0] mw_data_mutant;
    wire        end_valid_mutant;
    wire [11:0] end_metric_mutant;
    wire        ext_valid_mutant;
    wire [23:0] ext_data_mutant;
    wire        dec_valid_mutant;
    wire [4:0]  dec_error_mutant;
    wire        busy_mutant;

    // The four gated clocks of a lane share one enable, so one clock stands for all of them.
    siso_engine u_rtl (
        .gclk_sum        (clk),
        .gclk_tree       (clk),
        .gclk_terms      (clk),
        .gclk_loop       (clk),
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
        .mw_valid        (mw_valid_rtl),
        .mw_data         (mw_data_rtl),
        .end_valid       (end_valid_rtl),
        .end_metric      (end_metric_rtl),
        .ext_valid       (ext_valid_rtl),
        .ext_data        (ext_data_rtl),
        .dec_valid       (dec_valid_rtl),
        .dec_error       (dec_error_rtl),
        .busy            (busy_rtl)
    );

    siso_engine_mutant u_mutant (
        .gclk_sum        (clk),
        .gclk_tree       (clk),
        .gclk_terms      (clk),
        .gclk_loop       (clk),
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
        .mw_valid        (mw_valid_mutant),
        .mw_data         (mw_data_mutant),
        .end_valid       (end_valid_mutant),
        .end_metric      (end_metric_mutant),
        .ext_valid       (ext_valid_mutant),
        .ext_data        (ext_data_mutant),
        .dec_valid       (dec_valid_mutant),
        .dec_error       (dec_error_mutant),
        .busy            (busy_mutant)
    );

    // START IN RESET
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @* begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // STREAM SHAPE
    // Inside a pass the sequencer issues one symbol on every lane edge, so a valid symbol that does not
    // start a pass follows a valid one. The sequencer proof shows this at the lane inputs.
    reg previous_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_valid <= 1'b0;
        end else begin
            previous_valid <= branch_valid;
        end
    end

`ifndef ANY_STREAM
    always @* begin
        if (branch_valid && !branch_first) begin
            assume (previous_valid);
        end
    end
`endif

    // LANE OUTPUTS
    // The sequencer takes each word only while the valid beside it is high, and the lanes' valid bits
    // are equal because every lane runs on the same control inputs.
    always @* begin
        if (started) begin
            assert (mw_valid_rtl == mw_valid_mutant);
            assert (end_valid_rtl == end_valid_mutant);
            assert (ext_valid_rtl == ext_valid_mutant);
            assert (dec_valid_rtl == dec_valid_mutant);
            assert (busy_rtl == busy_mutant);
            if (mw_valid_rtl) begin
                assert (mw_data_rtl == mw_data_mutant);
            end
            if (end_valid_rtl) begin
                assert (end_metric_rtl == end_metric_mutant);
            end
            if (ext_valid_rtl) begin
                assert (ext_data_rtl == ext_data_mutant);
            end
            if (dec_valid_rtl) begin
                assert (dec_error_rtl == dec_error_mutant);
            end
        end
    end

endmodule
