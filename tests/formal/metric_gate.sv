// Metric buffer clock gates of the sequencer against gates that open on every run edge.
module metric_gate_proof (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire         decode_bank,
    input  wire [3:0]   iterations,
    input  wire         hold,
    input  wire         write_bank,
    input  wire [3:0]   write_enable,
    input  wire [9:0]   write_address,
    input  wire [511:0] count_capture,
    input  wire         apr_available_next,
    input  wire [79:0]  apr_head,
    input  wire         ext_room,
    input  wire         tc_done,
    input  wire         lane_mw_valid,
    input  wire [127:0] lane_mw_data,
    input  wire         lane_end_valid,
    input  wire [47:0]  lane_end_metric,
    input  wire         lane_ext_valid,
    input  wire [95:0]  lane_ext_data,
    input  wire         lane_dec_valid,
    input  wire [19:0]  lane_dec_error,
    input  wire [127:0] read_word
);

    wire         run;
    wire [3:0]   metric_gate;
    wire [3:0]   metric_enable;
    wire [3:0]   metric_read;
    wire         in_valid;
    wire         in_first;
    wire         in_backward;

    reg  [127:0] dout;
    reg  [127:0] capture_rtl;
    reg  [127:0] capture_mutant;
    wire [127:0] metric_capture = capture_rtl;

    siso_sequencer #(
        .ENGINES (4)
    ) u_sequencer (
        .clk                (clk),
        .rst_n              (rst_n),
        .start              (start),
        .decode_bank        (decode_bank),
        .iterations         (iterations),
        .hold               (hold),
        .run                (run),
        .decode_done        (),
        .write_bank         (write_bank),
        .write_enable       (write_enable),
        .write_address      (write_address),
        .count_gate         (),
        .count_enable       (),
        .count_write        (),
        .count_read         (),
        .count_address      (),
        .count_capture      (count_capture),
        .metric_gate        (metric_gate),
        .metric_enable      (metric_enable),
        .metric_write       (),
        .metric_read        (metric_read),
        .metric_address     (),
        .metric_din         (),
        .metric_capture     (metric_capture),
        .apr_pop            (),
        .apr_available_next (apr_available_next),
        .apr_head           (apr_head),
        .ext_push           (),
        .ext_push_data      (),
        .ext_push_first     (),
        .ext_push_last      (),
        .ext_room           (ext_room),
        .decision           (),
        .decision_error     (),
        .tc_done            (tc_done),
        .in_valid           (in_valid),
        .in_first           (in_first),
        .in_last            (),
        .in_backward        (in_backward),
        .in_final           (),
        .in_count           (),
        .in_apr             (),
        .in_metric          (),
        .start_metric       (),
        .lane_mw_valid      (lane_mw_valid),
        .lane_mw_data       (lane_mw_data),
        .lane_end_valid     (lane_end_valid),
        .lane_end_metric    (lane_end_metric),
        .lane_ext_valid     (lane_ext_valid),
        .lane_ext_data      (lane_ext_data),
        .lane_dec_valid     (lane_dec_valid),
        .lane_dec_error     (lane_dec_error)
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

    // BUFFERS
    // Both gates share one SRAM read register, which changes only on a read, because the SRAM does nothing
    // on an edge without A_MEN. Each gate has a capture register of its own. The mutant's gate is run, and
    // metric_gate drives nothing else inside the sequencer.
    genvar s;

    generate
        for (s = 0; s < 4; s = s + 1) begin : g_segment
            always @(posedge clk) begin
                if (metric_gate[s] && metric_read[s]) begin
                    dout[s*32 +: 32] <= read_word[s*32 +: 32];
                end
                if (metric_gate[s]) begin
                    capture_rtl[s*32 +: 32] <= dout[s*32 +: 32];
                end
                if (run) begin
                    capture_mutant[s*32 +: 32] <= dout[s*32 +: 32];
                end
            end

            // An edge that only the mutant's gate passes makes no SRAM access.
            always @* begin
                if (started && run && !metric_gate[s]) begin
                    assert (!metric_enable[s]);
                end
            end
        end
    endgenerate

    // USE OF THE CAPTURED WORDS
    // The lanes use the metric words only for backward symbols, taken on run edges.
    always @* begin
`ifdef EVERY_PASS
        if (started && run && in_valid) begin
`else
        if (started && run && in_valid && in_backward) begin
`endif
            assert (capture_rtl == capture_mutant);
        end
    end

endmodule
