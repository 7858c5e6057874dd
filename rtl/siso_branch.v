// Branch-metric front of one lane: input registers, working slot LLR table and a priori subset sums.
module siso_branch (
    input  wire         clk,
    input  wire         gclk,
    input  wire         rst_n,
    input  wire         table_load,
    input  wire [127:0] table_value,
    input  wire         in_valid,
    input  wire         in_first,
    input  wire         in_last,
    input  wire         in_backward,
    input  wire         in_final,
    input  wire [63:0]  in_count,
    input  wire [19:0]  in_apr,
    input  wire [11:0]  in_metric,
    output reg          branch_valid,
    output reg          branch_first,
    output reg          branch_last,
    output reg          branch_backward,
    output reg          branch_final,
    output reg  [63:0]  branch_count,
    output reg  [19:0]  branch_apr,
    output reg  [11:0]  branch_metric,
    output wire [127:0] slot_llr,
    output wire [111:0] apr_sum
);

    // Entry c holds 8c - 8, the table that applies after a core reset until the first commit.
    localparam [127:0] DEFAULT_TABLE = 128'h70686058_50484038_30282018_100800f8;

    // The copy is kept as its difference from the default table, so every flop clears on reset.
    // The kit's only settable flop is a scan cell, and synthesis would otherwise store those bits inverted.
    reg  [127:0] table_offset;
    wire [127:0] slot_table;

    wire [5:0] la0;
    wire [5:0] la1;
    wire [5:0] la2;
    wire [5:0] la3;
    wire [5:0] pair_high;
    wire [5:0] pair_low;

    genvar q;
    genvar ui;

    // WORKING TABLE

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_offset <= 128'd0;
        end else if (table_load) begin
            table_offset <= table_value ^ DEFAULT_TABLE;
        end
    end

    assign slot_table = table_offset ^ DEFAULT_TABLE;

    // INPUT REGISTERS

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            branch_valid <= 1'b0;
            branch_first <= 1'b0;
            branch_last <= 1'b0;
            branch_backward <= 1'b0;
            branch_final <= 1'b0;
        end else begin
            branch_valid <= in_valid;
            branch_first <= in_first;
            branch_last <= in_last;
            branch_backward <= in_backward;
            branch_final <= in_final;
        end
    end

    always @(posedge gclk) begin
        branch_count <= in_count;
        branch_apr <= in_apr;
        branch_metric <= in_metric;
    end

    // SLOT LLR LOOKUP

    generate
        for (q = 0; q < 16; q = q + 1) begin : g_slot
            assign slot_llr[8*q +: 8] = slot_table[8*branch_count[4*q +: 4] +: 8];
        end
    endgenerate

    // A PRIORI SUBSET SUMS

    assign la0 = {branch_apr[4], branch_apr[4:0]};
    assign la1 = {branch_apr[9], branch_apr[9:5]};
    assign la2 = {branch_apr[14], branch_apr[14:10]};
    assign la3 = {branch_apr[19], branch_apr[19:15]};

    assign pair_high = la0 + la1;
    assign pair_low = la2 + la3;

    // Ui bit 3 carries u0, so the high pair is La0 and La1
    generate
        for (ui = 0; ui < 16; ui = ui + 1) begin : g_sum
            wire [5:0] high;
            wire [5:0] low;

            assign high = (ui / 4 == 3) ? pair_high : (ui / 4 == 2) ? la0 : (ui / 4 == 1) ? la1 : 6'd0;
            assign low = (ui % 4 == 3) ? pair_low : (ui % 4 == 2) ? la2 : (ui % 4 == 1) ? la3 : 6'd0;
            assign apr_sum[7*ui +: 7] = {high[5], high} + {low[5], low};
        end
    endgenerate

endmodule
