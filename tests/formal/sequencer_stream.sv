// Symbol stream that the sequencer gives the lanes, seen at the edges on which the lanes move.
module sequencer_stream_proof (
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
    input  wire [19:0]  lane_dec_error
);

    wire [127:0] metric_capture = 128'd0;

    `include "sequencer_instance.svh"

    // LANE EDGES
    // The lane stages take in_valid and in_first on the run edges only, and clear with the same reset.
    reg taken_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken_valid <= 1'b0;
        end else if (run) begin
            taken_valid <= in_valid;
        end
    end

    // A valid symbol that does not start a pass follows a valid one at the lane edge before it.
    always @* begin
        if (started && run && in_valid && !in_first) begin
`ifdef WRONG_EDGES
            assert (in_backward);
`else
            assert (taken_valid);
`endif
        end
    end

endmodule
