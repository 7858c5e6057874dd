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

    reg  [127:0] dout;
    reg  [127:0] capture_rtl;
    reg  [127:0] capture_mutant;
    wire [127:0] metric_capture = capture_rtl;

    `include "sequencer_instance.svh"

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
