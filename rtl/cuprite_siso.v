// Cuprite-SISO inner soft-in soft-out demapper.
module cuprite_siso #(
    parameter ENGINES = 4
) (
    input  wire        clk_a,
    input  wire        clk_b,
    input  wire        clk_ring,
    input  wire        clk_scan,
    input  wire        rst_core_n,
    input  wire        rst_ring_n,

    input  wire [63:0] cnt_data,
    input  wire        cnt_first,
    input  wire        cnt_valid,
    output wire        cnt_ready,

    output wire [11:0] tc_phase,
    output wire        tc_valid,

    input  wire [79:0] apr_data,
    input  wire        apr_first,
    input  wire        apr_valid,
    output wire        apr_ready,

    output wire [95:0] ext_data,
    output wire        ext_first,
    output wire        ext_last,
    output wire        ext_valid,
    input  wire        ext_ready,

    input  wire [7:0]  ring_in,
    input  wire        ring_in_start,
    output wire [7:0]  ring_out,
    output wire        ring_out_start,

    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    genvar i;

    // Chains are stitched during layout.
    assign scan_out = 8'd0;

    // CLOCKS AND RESETS

    wire clk_core;
    wire clk_ring_t;
    wire rst_core_sync_n;
    wire rst_ring_core_n;
    wire rst_ring_sync_n;
    wire rst_core_ring_n;
    wire rst_core_echo_n;
    wire en_a_core;
    wire en_b_core;
    wire sel;

    siso_clocks u_clocks (
        .clk_a           (clk_a),
        .clk_b           (clk_b),
        .clk_ring        (clk_ring),
        .clk_scan        (clk_scan),
        .scan_mode       (scan_mode),
        .rst_core_n      (rst_core_n),
        .rst_ring_n      (rst_ring_n),
        .sel             (sel),
        .clk_core        (clk_core),
        .clk_ring_t      (clk_ring_t),
        .rst_core_sync_n (rst_core_sync_n),
        .rst_ring_core_n (rst_ring_core_n),
        .rst_ring_sync_n (rst_ring_sync_n),
        .rst_core_ring_n (rst_core_ring_n),
        .rst_core_echo_n (rst_core_echo_n),
        .en_a_core       (en_a_core),
        .en_b_core       (en_b_core)
    );

    // REGISTER RING

    wire        write_request;
    wire [6:0]  write_addr;
    wire [15:0] write_data;
    wire        write_ack;
    wire        status_request;
    wire [23:0] status_data;
    wire        status_ack;
    wire        wr_valid;
    wire [6:0]  wr_addr;
    wire [15:0] wr_data;
    wire [23:0] status_word;

    siso_ring u_ring (
        .clk            (clk_ring_t),
        .rst_n          (rst_ring_sync_n),
        .core_rst_n     (rst_core_ring_n),
        .ring_in        (ring_in),
        .ring_in_start  (ring_in_start),
        .ring_out       (ring_out),
        .ring_out_start (ring_out_start),
        .write_request  (write_request),
        .write_addr     (write_addr),
        .write_data     (write_data),
        .write_ack      (write_ack),
        .status_request (status_request),
        .status_data    (status_data),
        .status_ack     (status_ack)
    );

    siso_ring_core u_ring_core (
        .clk            (clk_core),
        .rst_n          (rst_core_sync_n),
        .ring_rst_n     (rst_ring_core_n),
        .echo_rst_n     (rst_core_echo_n),
        .write_request  (write_request),
        .write_addr     (write_addr),
        .write_data     (write_data),
        .write_ack      (write_ack),
        .status_request (status_request),
        .status_data    (status_data),
        .status_ack     (status_ack),
        .wr_valid       (wr_valid),
        .wr_addr        (wr_addr),
        .wr_data        (wr_data),
        .status_word    (status_word)
    );

    // CORE REGISTERS

    wire [127:0] table_shadow;
    wire         table_load;
    wire [7:0]   gains;
    wire [3:0]   iterations;
    wire         ports_open;
    wire         hold;
    wire         quiet;
    wire         fill_busy;
    wire         decoding;
    wire         swap;

    siso_core_regs u_regs (
        .clk          (clk_core),
        .rst_n        (rst_core_sync_n),
        .wr_valid     (wr_valid),
        .wr_addr      (wr_addr),
        .wr_data      (wr_data),
        .status_word  (status_word),
        .swap         (swap),
        .table_shadow (table_shadow),
        .table_load   (table_load),
        .gains        (gains),
        .iterations   (iterations),
        .ports_open   (ports_open),
        .hold         (hold),
        .quiet        (quiet),
        .fill_busy    (fill_busy),
        .decoding     (decoding),
        .sel          (sel),
        .en_a_core    (en_a_core),
        .en_b_core    (en_b_core)
    );

    // INPUT STAGE

    wire        decode_done;
    wire        decode_bank;
    wire        write_bank;
    wire [3:0]  write_enable;
    wire [9:0]  write_address;
    wire [63:0] fill_data;
    wire        input_quiet;

    siso_input u_input (
        .clk           (clk_core),
        .rst_n         (rst_core_sync_n),
        .ports_open    (ports_open),
        .cnt_data      (cnt_data),
        .cnt_first     (cnt_first),
        .cnt_valid     (cnt_valid),
        .cnt_ready     (cnt_ready),
        .decode_done   (decode_done),
        .swap          (swap),
        .decode_bank   (decode_bank),
        .write_bank    (write_bank),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (fill_data),
        .fill_busy     (fill_busy),
        .decoding      (decoding),
        .quiet         (input_quiet)
    );

    // A PRIORI INPUT

    wire                  apr_pop;
    wire                  apr_available_next;
    wire [ENGINES*20-1:0] apr_head;
    wire                  apr_quiet;

    siso_apr #(
        .ENGINES (ENGINES)
    ) u_apr (
        .clk            (clk_core),
        .rst_n          (rst_core_sync_n),
        .ports_open     (ports_open),
        .apr_data       (apr_data),
        .apr_first      (apr_first),
        .apr_valid      (apr_valid),
        .apr_ready      (apr_ready),
        .pop            (apr_pop),
        .head           (apr_head),
        .available_next (apr_available_next),
        .quiet          (apr_quiet)
    );

    // SEQUENCER

    wire                  run;
    wire [7:0]            count_gate;
    wire [7:0]            count_enable;
    wire [7:0]            count_write;
    wire [7:0]            count_read;
    wire [79:0]           count_address;
    wire [511:0]          count_capture;
    wire [3:0]            metric_gate;
    wire [3:0]            metric_enable;
    wire [3:0]            metric_write;
    wire [3:0]            metric_read;
    wire [39:0]           metric_address;
    wire [127:0]          metric_din;
    wire [127:0]          metric_capture;
    wire                  ext_push;
    wire [ENGINES*24-1:0] ext_push_data;
    wire                  ext_push_first;
    wire                  ext_push_last;
    wire                  ext_room;
    wire                  decision;
    wire [ENGINES*5-1:0]  decision_error;
    wire                  tc_done;

    wire                  in_valid;
    wire                  in_first;
    wire                  in_last;
    wire                  in_backward;
    wire                  in_final;
    wire [ENGINES*64-1:0] in_count;
    wire [ENGINES*20-1:0] in_apr;
    wire [ENGINES*12-1:0] in_metric;
    wire [ENGINES*12-1:0] start_metric;

    wire [ENGINES-1:0]    lane_mw_valid;
    wire [ENGINES*32-1:0] lane_mw_data;
    wire [ENGINES-1:0]    lane_end_valid;
    wire [ENGINES*12-1:0] lane_end_metric;
    wire [ENGINES-1:0]    lane_ext_valid;
    wire [ENGINES*24-1:0] lane_ext_data;
    wire [ENGINES-1:0]    lane_dec_valid;
    wire [ENGINES*5-1:0]  lane_dec_error;
    wire [ENGINES-1:0]    lane_busy;

    siso_sequencer #(
        .ENGINES (ENGINES)
    ) u_sequencer (
        .clk                (clk_core),
        .rst_n              (rst_core_sync_n),
        .start              (swap),
        .decode_bank        (decode_bank),
        .iterations         (iterations),
        .hold               (hold),
        .run                (run),
        .decode_done        (decode_done),
        .write_bank         (write_bank),
        .write_enable       (write_enable),
        .write_address      (write_address),
        .count_gate         (count_gate),
        .count_enable       (count_enable),
        .count_write        (count_write),
        .count_read         (count_read),
        .count_address      (count_address),
        .count_capture      (count_capture),
        .metric_gate        (metric_gate),
        .metric_enable      (metric_enable),
        .metric_write       (metric_write),
        .metric_read        (metric_read),
        .metric_address     (metric_address),
        .metric_din         (metric_din),
        .metric_capture     (metric_capture),
        .apr_pop            (apr_pop),
        .apr_available_next (apr_available_next),
        .apr_head           (apr_head),
        .ext_push           (ext_push),
        .ext_push_data      (ext_push_data),
        .ext_push_first     (ext_push_first),
        .ext_push_last      (ext_push_last),
        .ext_room           (ext_room),
        .decision           (decision),
        .decision_error     (decision_error),
        .tc_done            (tc_done),
        .in_valid           (in_valid),
        .in_first           (in_first),
        .in_last            (in_last),
        .in_backward        (in_backward),
        .in_final           (in_final),
        .in_count           (in_count),
        .in_apr             (in_apr),
        .in_metric          (in_metric),
        .start_metric       (start_metric),
        .lane_mw_valid      (lane_mw_valid[0]),
        .lane_mw_data       (lane_mw_data),
        .lane_end_valid     (lane_end_valid[0]),
        .lane_end_metric    (lane_end_metric),
        .lane_ext_valid     (lane_ext_valid[0]),
        .lane_ext_data      (lane_ext_data),
        .lane_dec_valid     (lane_dec_valid[0]),
        .lane_dec_error     (lane_dec_error)
    );

    // EXTRINSIC OUTPUT

    wire output_quiet;

    siso_output #(
        .ENGINES (ENGINES)
    ) u_output (
        .clk        (clk_core),
        .rst_n      (rst_core_sync_n),
        .ports_open (ports_open),
        .push       (ext_push),
        .push_data  (ext_push_data),
        .push_first (ext_push_first),
        .push_last  (ext_push_last),
        .room       (ext_room),
        .ext_data   (ext_data),
        .ext_first  (ext_first),
        .ext_last   (ext_last),
        .ext_valid  (ext_valid),
        .ext_ready  (ext_ready),
        .quiet      (output_quiet)
    );

    // TIMING DETECTOR

    wire timing_quiet;

    siso_timing #(
        .ENGINES (ENGINES)
    ) u_timing (
        .clk        (clk_core),
        .rst_n      (rst_core_sync_n),
        .ports_open (ports_open),
        .decision   (decision),
        .error      (decision_error),
        .gains      (gains),
        .tc_phase   (tc_phase),
        .tc_valid   (tc_valid),
        .done       (tc_done),
        .quiet      (timing_quiet)
    );

    assign quiet = input_quiet & apr_quiet & output_quiet & timing_quiet & ~run;

    // COUNT BUFFERS

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_count
            siso_buffer #(
                .WIDTH (64)
            ) u_buffer (
                .clk     (clk_core),
                .scan_en (scan_en),
                .gate    (count_gate[i]),
                .enable  (count_enable[i]),
                .write   (count_write[i]),
                .read    (count_read[i]),
                .address (count_address[i*10 +: 10]),
                .din     (fill_data),
                .capture (count_capture[i*64 +: 64])
            );
        end
    endgenerate

    // METRIC BUFFERS

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_metric
            siso_buffer #(
                .WIDTH (32)
            ) u_buffer (
                .clk     (clk_core),
                .scan_en (scan_en),
                .gate    (metric_gate[i]),
                .enable  (metric_enable[i]),
                .write   (metric_write[i]),
                .read    (metric_read[i]),
                .address (metric_address[i*10 +: 10]),
                .din     (metric_din[i*32 +: 32]),
                .capture (metric_capture[i*32 +: 32])
            );
        end
    endgenerate

    // LANES

    generate
        for (i = 0; i < ENGINES; i = i + 1) begin : g_lane
            wire         gclk_branch;
            wire         gclk_sum;
            wire         gclk_tree;
            wire         gclk_terms;
            wire         gclk_loop;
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

            // One gate per pipeline section keeps each gate's load small.
            siso_clock_gate u_gate_branch (
                .clk         (clk_core),
                .enable      (run),
                .test_enable (scan_en),
                .gclk        (gclk_branch)
            );

            siso_clock_gate u_gate_sum (
                .clk         (clk_core),
                .enable      (run),
                .test_enable (scan_en),
                .gclk        (gclk_sum)
            );

            siso_clock_gate u_gate_tree (
                .clk         (clk_core),
                .enable      (run),
                .test_enable (scan_en),
                .gclk        (gclk_tree)
            );

            siso_clock_gate u_gate_terms (
                .clk         (clk_core),
                .enable      (run),
                .test_enable (scan_en),
                .gclk        (gclk_terms)
            );

            siso_clock_gate u_gate_loop (
                .clk         (clk_core),
                .enable      (run),
                .test_enable (scan_en),
                .gclk        (gclk_loop)
            );

            // The load strobe is registered beside each lane because one cycle from the
            // bank state to 512 table registers across the engine field missed setup.
            reg lane_table_load;

            always @(posedge clk_core or negedge rst_core_sync_n) begin
                if (!rst_core_sync_n)
                    lane_table_load <= 1'b0;
                else
                    lane_table_load <= table_load;
            end

            siso_branch u_branch (
                .clk             (clk_core),
                .gclk            (gclk_branch),
                .rst_n           (rst_core_sync_n),
                .table_load      (lane_table_load),
                .table_value     (table_shadow),
                .in_valid        (in_valid),
                .in_first        (in_first),
                .in_last         (in_last),
                .in_backward     (in_backward),
                .in_final        (in_final),
                .in_count        (in_count[i*64 +: 64]),
                .in_apr          (in_apr[i*20 +: 20]),
                .in_metric       (in_metric[i*12 +: 12]),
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
                .gclk_sum        (gclk_sum),
                .gclk_tree       (gclk_tree),
                .gclk_terms      (gclk_terms),
                .gclk_loop       (gclk_loop),
                .rst_n           (rst_core_sync_n),
                .start_metric    (start_metric[i*12 +: 12]),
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
                .mw_valid        (lane_mw_valid[i]),
                .mw_data         (lane_mw_data[i*32 +: 32]),
                .end_valid       (lane_end_valid[i]),
                .end_metric      (lane_end_metric[i*12 +: 12]),
                .ext_valid       (lane_ext_valid[i]),
                .ext_data        (lane_ext_data[i*24 +: 24]),
                .dec_valid       (lane_dec_valid[i]),
                .dec_error       (lane_dec_error[i*5 +: 5]),
                .busy            (lane_busy[i])
            );
        end
    endgenerate

endmodule
