// Recursion engine of one lane: branch sums, max trees, the one-cycle metric loop, extrinsics and decisions.
module siso_engine (
    input  wire         gclk_sum,
    input  wire         gclk_tree,
    input  wire         gclk_terms,
    input  wire         gclk_loop,
    input  wire         rst_n,
    input  wire [11:0]  start_metric,
    input  wire         branch_valid,
    input  wire         branch_first,
    input  wire         branch_last,
    input  wire         branch_backward,
    input  wire         branch_final,
    input  wire [63:0]  branch_count,
    input  wire [19:0]  branch_apr,
    input  wire [11:0]  branch_metric,
    input  wire [127:0] slot_llr,
    input  wire [111:0] apr_sum,
    output reg          mw_valid,
    output reg  [31:0]  mw_data,
    output reg          end_valid,
    output wire [11:0]  end_metric,
    output reg          ext_valid,
    output reg  [23:0]  ext_data,
    output reg          dec_valid,
    output reg  [4:0]   dec_error,
    output wire         busy
);

    // Pulsed slot m(state, Ui) of a branch
    function [3:0] slot_of;
        input integer state;
        input integer ui;
        integer j;
        reg chain;
        begin
            chain = state[0];
            for (j = 0; j < 4; j = j + 1) begin
                chain = chain ^ ui[3 - j];
                slot_of[3 - j] = chain;
            end
        end
    endfunction

    function integer parity_of;
        input integer value;
        begin
            parity_of = (value[0] ^ value[1] ^ value[2] ^ value[3]) ? 1 : 0;
        end
    endfunction

    function [11:0] sat12;
        input [12:0] value;
        begin
            if (value[12] != value[11]) begin
                sat12 = value[12] ? 12'h800 : 12'h7ff;
            end else begin
                sat12 = value[11:0];
            end
        end
    endfunction

    function [5:0] sat6;
        input [14:0] value;
        begin
            if (value[14:5] != {10{value[14]}}) begin
                sat6 = value[14] ? 6'h20 : 6'h1f;
            end else begin
                sat6 = value[5:0];
            end
        end
    endfunction

    genvar k;
    genvar m;
    genvar g;
    genvar a;
    genvar j;
    genvar b;

    // STAGE 2: BRANCH SUMS

    reg         sum_valid;
    reg         sum_first;
    reg         sum_last;
    reg         sum_backward;
    reg         sum_final;
    reg [287:0] sum_gamma;          // gamma[k] at [9k+8:9k]
    reg [63:0]  sum_count;
    reg [19:0]  sum_apr;
    reg [11:0]  sum_metric;
    reg [11:0]  pass_start;

    wire [287:0] gamma_next;

    always @(posedge gclk_sum or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            sum_first <= 1'b0;
            sum_last <= 1'b0;
            sum_backward <= 1'b0;
            sum_final <= 1'b0;
        end else begin
            sum_valid <= branch_valid;
            sum_first <= branch_first;
            sum_last <= branch_last;
            sum_backward <= branch_backward;
            sum_final <= branch_final;
        end
    end

    always @(posedge gclk_sum) begin
        sum_count <= branch_count;
        sum_apr <= branch_apr;
        sum_metric <= branch_metric;
        sum_gamma <= gamma_next;
    end

    always @(posedge gclk_sum) begin
        if (branch_valid && branch_first) begin
            pass_start <= start_metric;
        end
    end

    generate
        for (k = 0; k < 32; k = k + 1) begin : g_gamma
            localparam [3:0] SLOT = slot_of(k / 16, k % 16);

            wire [7:0] llr;
            wire [6:0] prior;

            assign llr = slot_llr[8*SLOT +: 8];
            assign prior = apr_sum[7*(k % 16) +: 7];
            assign gamma_next[9*k +: 9] = {llr[7], llr} + {{2{prior[6]}}, prior};
        end
    endgenerate

    // STAGE 3: MAX TREES

    reg         tree_valid;
    reg         tree_first;
    reg         tree_last;
    reg         tree_backward;
    reg         tree_final;
    reg [287:0] tree_max;           // H[g][j][b] at [9(8g+2j+b)+8:9(8g+2j+b)]
    reg [15:0]  tree_index;         // {u1, u2} of the winner of H[g][0][b]
    reg [39:0]  tree_error;         // early-late error of that winner
    reg [19:0]  tree_apr;
    reg [11:0]  tree_metric;

    wire [71:0]  count_padded;
    wire [79:0]  slot_error;        // e(m) at [5m+4:5m]
    wire [287:0] tree_max_next;
    wire [15:0]  tree_index_next;
    wire [39:0]  tree_error_next;

    // Counts beyond either end of the symbol read as zero
    assign count_padded = {4'd0, sum_count, 4'd0};

    generate
        for (m = 0; m < 16; m = m + 1) begin : g_error
            wire [4:0] late;
            wire [4:0] early;

            assign late = {1'b0, count_padded[4*(m+2) +: 4]};
            assign early = {1'b0, count_padded[4*m +: 4]};
            assign slot_error[5*m +: 5] = late - early;
        end
    endgenerate

    // The eight branches of group g = 2s + s' are those with Ui parity s ^ s'. Upper pair a holds the
    // two with (u0, u1) = a and lower pair a the two with (u2, u3) = a, the smaller Ui on the left.
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_tree
            localparam STATE = g / 2;
            localparam PARITY = (g / 2) ^ (g % 2);

            wire [35:0] upper_value;
            wire [19:0] upper_error;
            wire [3:0]  upper_pick;
            wire [35:0] lower_value;

            for (a = 0; a < 4; a = a + 1) begin : g_pairs
                localparam UPPER_LEFT = 4 * a + ((parity_of(a) == PARITY) ? 0 : 1);
                localparam UPPER_RIGHT = 4 * a + ((parity_of(a) == PARITY) ? 3 : 2);
                localparam LOWER_LEFT = a + ((parity_of(a) == PARITY) ? 0 : 4);
                localparam LOWER_RIGHT = a + ((parity_of(a) == PARITY) ? 12 : 8);
                localparam [3:0] UPPER_LEFT_SLOT = slot_of(STATE, UPPER_LEFT);
                localparam [3:0] UPPER_RIGHT_SLOT = slot_of(STATE, UPPER_RIGHT);

                wire unused_pick;
                wire unused_payload;

                siso_max_select #(.WIDTH(9), .PAYLOAD(5)) u_upper (
                    .left_value    (sum_gamma[9*(16*STATE + UPPER_LEFT) +: 9]),
                    .left_payload  (slot_error[5*UPPER_LEFT_SLOT +: 5]),
                    .right_value   (sum_gamma[9*(16*STATE + UPPER_RIGHT) +: 9]),
                    .right_payload (slot_error[5*UPPER_RIGHT_SLOT +: 5]),
                    .value         (upper_value[9*a +: 9]),
                    .payload       (upper_error[5*a +: 5]),
                    .right_wins    (upper_pick[a])
                );

                siso_max_select #(.WIDTH(9), .PAYLOAD(1)) u_lower (
                    .left_value    (sum_gamma[9*(16*STATE + LOWER_LEFT) +: 9]),
                    .left_payload  (1'b0),
                    .right_value   (sum_gamma[9*(16*STATE + LOWER_RIGHT) +: 9]),
                    .right_payload (1'b0),
                    .value         (lower_value[9*a +: 9]),
                    .payload       (unused_payload),
                    .right_wins    (unused_pick)
                );
            end

            for (b = 0; b < 2; b = b + 1) begin : g_half
                wire [2:0] unused_pick;
                wire [2:0] unused_payload;

                // u0 = b, the only tree that tracks its winner
                siso_max_select #(.WIDTH(9), .PAYLOAD(6)) u_bit0 (
                    .left_value    (upper_value[9*(2*b) +: 9]),
                    .left_payload  ({upper_pick[2*b], upper_error[5*(2*b) +: 5]}),
                    .right_value   (upper_value[9*(2*b+1) +: 9]),
                    .right_payload ({upper_pick[2*b+1], upper_error[5*(2*b+1) +: 5]}),
                    .value         (tree_max_next[9*(8*g + b) +: 9]),
                    .payload       ({tree_index_next[2*(2*g+b)], tree_error_next[5*(2*g+b) +: 5]}),
                    .right_wins    (tree_index_next[2*(2*g+b)+1])
                );

                // u1 = b
                siso_max_select #(.WIDTH(9), .PAYLOAD(1)) u_bit1 (
                    .left_value    (upper_value[9*b +: 9]),
                    .left_payload  (1'b0),
                    .right_value   (upper_value[9*(b+2) +: 9]),
                    .right_payload (1'b0),
                    .value         (tree_max_next[9*(8*g + 2 + b) +: 9]),
                    .payload       (unused_payload[0]),
                    .right_wins    (unused_pick[0])
                );

                // u2 = b
                siso_max_select #(.WIDTH(9), .PAYLOAD(1)) u_bit2 (
                    .left_value    (lower_value[9*(2*b) +: 9]),
                    .left_payload  (1'b0),
                    .right_value   (lower_value[9*(2*b+1) +: 9]),
                    .right_payload (1'b0),
                    .value         (tree_max_next[9*(8*g + 4 + b) +: 9]),
                    .payload       (unused_payload[1]),
                    .right_wins    (unused_pick[1])
                );

                // u3 = b
                siso_max_select #(.WIDTH(9), .PAYLOAD(1)) u_bit3 (
                    .left_value    (lower_value[9*b +: 9]),
                    .left_payload  (1'b0),
                    .right_value   (lower_value[9*(b+2) +: 9]),
                    .right_payload (1'b0),
                    .value         (tree_max_next[9*(8*g + 6 + b) +: 9]),
                    .payload       (unused_payload[2]),
                    .right_wins    (unused_pick[2])
                );
            end
        end
    endgenerate

    always @(posedge gclk_tree or negedge rst_n) begin
        if (!rst_n) begin
            tree_valid <= 1'b0;
            tree_first <= 1'b0;
            tree_last <= 1'b0;
            tree_backward <= 1'b0;
            tree_final <= 1'b0;
        end else begin
            tree_valid <= sum_valid;
            tree_first <= sum_first;
            tree_last <= sum_last;
            tree_backward <= sum_backward;
            tree_final <= sum_final;
        end
    end

    always @(posedge gclk_tree) begin
        tree_max <= tree_max_next;
        tree_index <= tree_index_next;
        tree_error <= tree_error_next;
        tree_apr <= sum_apr;
        tree_metric <= sum_metric;
    end

    // STAGE 4: LOOP TERMS, EXTRINSIC TERMS, DECISION TERMS

    reg         terms_valid;
    reg         terms_first;
    reg         terms_last;
    reg         terms_backward;
    reg         terms_final;
    reg [9:0]   terms_threshold0;
    reg [9:0]   terms_threshold1;
    reg [9:0]   terms_above;        // both compares at or above
    reg [9:0]   terms_below;        // both compares below
    reg [9:0]   terms_plus;         // plus the metric
    reg [9:0]   terms_minus;        // minus the metric
    reg [103:0] terms_y;            // Y[j][b] at [13(2j+b)+12:13(2j+b)], goes with the metric
    reg [103:0] terms_z;            // Z[j][b], without the metric
    reg [12:0]  terms_bound10;
    reg [12:0]  terms_bound01;
    reg         terms_sign11;
    reg         terms_sign00;
    reg         terms_order0;
    reg         terms_order1;
    reg [19:0]  terms_error;
    reg [19:0]  terms_apr;

    wire [35:0] group_max;          // G00, G01, G10, G11
    wire [15:0] group_ui;
    wire [19:0] group_error;
    wire [103:0] terms_y_next;
    wire [103:0] terms_z_next;

    wire signed [8:0]  g00;
    wire signed [8:0]  g01;
    wire signed [8:0]  g10;
    wire signed [8:0]  g11;
    wire signed [8:0]  cross1;
    wire signed [8:0]  cross2;
    wire signed [9:0]  threshold0;
    wire signed [9:0]  threshold1;
    wire signed [9:0]  above;
    wire signed [9:0]  below;
    wire signed [9:0]  plus;
    wire signed [9:0]  minus;
    wire signed [12:0] alpha;
    wire signed [12:0] g00_wide;
    wire signed [12:0] g01_wide;
    wire signed [12:0] g10_wide;
    wire signed [12:0] g11_wide;
    wire signed [12:0] same11;
    wire signed [12:0] same00;
    wire signed [12:0] bound10;
    wire signed [12:0] bound01;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_group
            localparam PARITY = (g / 2) ^ (g % 2);

            wire [1:0] index;
            wire       u0;

            siso_max_select #(.WIDTH(9), .PAYLOAD(7)) u_group (
                .left_value    (tree_max[9*(8*g) +: 9]),
                .left_payload  ({tree_index[2*(2*g) +: 2], tree_error[5*(2*g) +: 5]}),
                .right_value   (tree_max[9*(8*g + 1) +: 9]),
                .right_payload ({tree_index[2*(2*g+1) +: 2], tree_error[5*(2*g+1) +: 5]}),
                .value         (group_max[9*g +: 9]),
                .payload       ({index, group_error[5*g +: 5]}),
                .right_wins    (u0)
            );

            assign group_ui[4*g +: 4] = {u0, index, u0 ^ index[1] ^ index[0] ^ (PARITY == 1)};
        end
    endgenerate

    assign g00 = group_max[8:0];
    assign g01 = group_max[17:9];
    assign g10 = group_max[26:18];
    assign g11 = group_max[35:27];

    // The backward terms are the forward ones with G01 and G10 exchanged
    assign cross1 = tree_backward ? g10 : g01;
    assign cross2 = tree_backward ? g01 : g10;

    assign threshold0 = cross2 - g00;
    assign threshold1 = g11 - cross1;
    assign above = g00 - cross1;
    assign below = cross2 - g11;
    assign plus = g00 - g11;
    assign minus = cross2 - cross1;

    // Extrinsic terms: alpha(0) = D from the metric word, La_j folded into the u_j = 1 side
    assign alpha = {tree_metric[11], tree_metric};

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_bit
            for (b = 0; b < 2; b = b + 1) begin : g_side
                wire [4:0]         apr;
                wire signed [12:0] fold;
                wire [8:0]         h00;
                wire [8:0]         h01;
                wire [8:0]         h10;
                wire [8:0]         h11;
                wire signed [12:0] h00_wide;
                wire signed [12:0] h01_wide;
                wire signed [12:0] h10_wide;
                wire signed [12:0] h11_wide;
                wire signed [12:0] y_left;
                wire signed [12:0] y_right;
                wire signed [12:0] z_left;
                wire signed [12:0] z_right;
                wire [1:0]         unused_pick;
                wire [1:0]         unused_payload;

                assign apr = tree_apr[5*j +: 5];
                assign fold = b ? {{8{apr[4]}}, apr} : 13'd0;
                assign h00 = tree_max[9*(2*j + b) +: 9];
                assign h01 = tree_max[9*(8 + 2*j + b) +: 9];
                assign h10 = tree_max[9*(16 + 2*j + b) +: 9];
                assign h11 = tree_max[9*(24 + 2*j + b) +: 9];
                assign h00_wide = {{4{h00[8]}}, h00};
                assign h01_wide = {{4{h01[8]}}, h01};
                assign h10_wide = {{4{h10[8]}}, h10};
                assign h11_wide = {{4{h11[8]}}, h11};
                assign y_left = alpha + h00_wide - fold;
                assign y_right = h10_wide - fold;
                assign z_left = alpha + h01_wide - fold;
                assign z_right = h11_wide - fold;

                siso_max_select #(.WIDTH(13), .PAYLOAD(1)) u_y (
                    .left_value    (y_left),
                    .left_payload  (1'b0),
                    .right_value   (y_right),
                    .right_payload (1'b0),
                    .value         (terms_y_next[13*(2*j+b) +: 13]),
                    .payload       (unused_payload[0]),
                    .right_wins    (unused_pick[0])
                );

                siso_max_select #(.WIDTH(13), .PAYLOAD(1)) u_z (
                    .left_value    (z_left),
                    .left_payload  (1'b0),
                    .right_value   (z_right),
                    .right_payload (1'b0),
                    .value         (terms_z_next[13*(2*j+b) +: 13]),
                    .payload       (unused_payload[1]),
                    .right_wins    (unused_pick[1])
                );
            end
        end
    endgenerate

    // Decision terms: the s = 0 winner against the s = 1 winner, for each pair of group picks
    assign g00_wide = {{4{g00[8]}}, g00};
    assign g01_wide = {{4{g01[8]}}, g01};
    assign g10_wide = {{4{g10[8]}}, g10};
    assign g11_wide = {{4{g11[8]}}, g11};

    assign same11 = alpha + g00_wide - g10_wide;
    assign same00 = alpha + g01_wide - g11_wide;
    assign bound10 = g11_wide - g00_wide - alpha;
    assign bound01 = alpha + g01_wide - g10_wide;

    always @(posedge gclk_terms or negedge rst_n) begin
        if (!rst_n) begin
            terms_valid <= 1'b0;
            terms_first <= 1'b0;
            terms_last <= 1'b0;
            terms_backward <= 1'b0;
            terms_final <= 1'b0;
        end else begin
            terms_valid <= tree_valid;
            terms_first <= tree_first;
            terms_last <= tree_last;
            terms_backward <= tree_backward;
            terms_final <= tree_final;
        end
    end

    always @(posedge gclk_terms) begin
        terms_threshold0 <= threshold0;
        terms_threshold1 <= threshold1;
        terms_above <= above;
        terms_below <= below;
        terms_plus <= plus;
        terms_minus <= minus;
        terms_y <= terms_y_next;
        terms_z <= terms_z_next;
        terms_bound10 <= bound10;
        terms_bound01 <= bound01;
        terms_sign11 <= ~same11[12];
        terms_sign00 <= ~same00[12];
        terms_order0 <= group_ui[3:0] < group_ui[7:4];
        terms_order1 <= group_ui[11:8] < group_ui[15:12];
        terms_error <= group_error;
        terms_apr <= tree_apr;
    end

    // STAGE 5: METRIC LOOP

    reg  [11:0] loop_metric;
    reg         loop_ext;
    reg         loop_dec;
    reg  [111:0] loop_best;         // M[j][b] at [14(2j+b)+13:14(2j+b)]
    reg  [4:0]  loop_error;

    reg  [11:0] loop_next;
    wire [111:0] loop_best_next;

    wire signed [11:0] metric;
    wire signed [11:0] threshold0_wide;
    wire signed [11:0] threshold1_wide;
    wire signed [12:0] plus_sum;
    wire signed [12:0] minus_difference;
    wire signed [12:0] metric_wide;
    wire signed [12:0] bound10_wide;
    wire signed [12:0] bound01_wide;
    wire               at_or_above0;
    wire               at_or_above1;
    wire               equal0;
    wire               equal1;
    wire               pick00;
    wire               pick10;
    wire               state0_wins;
    wire [4:0]         decided_error;

    // The first symbol of a pass takes the start metric in place of the loop register
    assign metric = terms_first ? pass_start : loop_metric;

    assign threshold0_wide = {{2{terms_threshold0[9]}}, terms_threshold0};
    assign threshold1_wide = {{2{terms_threshold1[9]}}, terms_threshold1};
    assign at_or_above0 = metric >= threshold0_wide;
    assign at_or_above1 = metric >= threshold1_wide;

    assign plus_sum = {{3{terms_plus[9]}}, terms_plus} + {metric[11], metric};
    assign minus_difference = {{3{terms_minus[9]}}, terms_minus} - {metric[11], metric};

    always @* begin
        case ({at_or_above0, at_or_above1})
            2'b11: loop_next = {{2{terms_above[9]}}, terms_above};
            2'b00: loop_next = {{2{terms_below[9]}}, terms_below};
            2'b10: loop_next = sat12(plus_sum);
            default: loop_next = sat12(minus_difference);
        endcase
    end

    // Extrinsic maxima with beta(0) = B
    generate
        for (j = 0; j < 4; j = j + 1) begin : g_best
            for (b = 0; b < 2; b = b + 1) begin : g_side
                wire signed [12:0] y;
                wire signed [12:0] z;
                wire signed [13:0] with_metric;
                wire               unused_pick;
                wire               unused_payload;

                assign y = terms_y[13*(2*j+b) +: 13];
                assign z = terms_z[13*(2*j+b) +: 13];
                assign with_metric = {y[12], y} + {{2{metric[11]}}, metric};

                siso_max_select #(.WIDTH(14), .PAYLOAD(1)) u_best (
                    .left_value    (with_metric),
                    .left_payload  (1'b0),
                    .right_value   ({z[12], z}),
                    .right_payload (1'b0),
                    .value         (loop_best_next[14*(2*j+b) +: 14]),
                    .payload       (unused_payload),
                    .right_wins    (unused_pick)
                );
            end
        end
    endgenerate

    // Decision. In the backward pass threshold0 is G01 - G00 and threshold1 is G11 - G10, so the
    // loop compares also pick the better group of each state. Equal totals go to the smaller Ui.
    assign equal0 = metric == threshold0_wide;
    assign equal1 = metric == threshold1_wide;
    assign pick00 = at_or_above0 & (~equal0 | terms_order0);
    assign pick10 = at_or_above1 & (~equal1 | terms_order1);

    assign metric_wide = {metric[11], metric};
    assign bound10_wide = terms_bound10;
    assign bound01_wide = terms_bound01;

    assign state0_wins = pick00 ? (pick10 ? terms_sign11 : metric_wide >= bound10_wide)
                                : (pick10 ? metric_wide <= bound01_wide : terms_sign00);

    assign decided_error = state0_wins ? (pick00 ? terms_error[4:0] : terms_error[9:5])
                                       : (pick10 ? terms_error[14:10] : terms_error[19:15]);

    always @(posedge gclk_loop or negedge rst_n) begin
        if (!rst_n) begin
            loop_metric <= 12'd0;
            mw_valid <= 1'b0;
            end_valid <= 1'b0;
            loop_ext <= 1'b0;
            loop_dec <= 1'b0;
        end else begin
            if (terms_valid) begin
                loop_metric <= loop_next;
            end
            mw_valid <= terms_valid & ~terms_backward;
            end_valid <= terms_valid & terms_last;
            loop_ext <= terms_valid & terms_backward;
            loop_dec <= terms_valid & terms_backward & terms_final;
        end
    end

    always @(posedge gclk_loop) begin
        mw_data <= {metric, terms_apr};
        loop_best <= loop_best_next;
        loop_error <= decided_error;
    end

    assign end_metric = loop_metric;

    // STAGE 6: EXTRINSIC OUTPUT

    wire [23:0] ext_next;

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_ext
            wire signed [13:0] best_one;
            wire signed [13:0] best_zero;
            wire signed [14:0] difference;

            assign best_one = loop_best[14*(2*j+1) +: 14];
            assign best_zero = loop_best[14*(2*j) +: 14];
            assign difference = best_one - best_zero;
            assign ext_next[6*j +: 6] = sat6(difference);
        end
    endgenerate

    always @(posedge gclk_loop or negedge rst_n) begin
        if (!rst_n) begin
            ext_valid <= 1'b0;
            dec_valid <= 1'b0;
        end else begin
            ext_valid <= loop_ext;
            dec_valid <= loop_dec;
        end
    end

    always @(posedge gclk_loop) begin
        ext_data <= ext_next;
        dec_error <= loop_error;
    end

    assign busy = branch_valid | sum_valid | tree_valid | terms_valid | mw_valid | loop_ext | ext_valid;

endmodule
