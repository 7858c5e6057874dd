    // The sequencer under proof with the outputs that the proofs read, and a start in reset.
    // Included inside metric_gate_proof and sequencer_stream_proof, which declare metric_capture
    // and the ports that the instance connects.

    wire         run;
    wire [3:0]   metric_gate;
    wire [3:0]   metric_enable;
    wire [3:0]   metric_read;
    wire         in_valid;
    wire         in_first;
    wire         in_backward;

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
