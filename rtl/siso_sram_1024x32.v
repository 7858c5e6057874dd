// Single-port 1024x32 SRAM with the BIST port and bit mask tied off.
module siso_sram_1024x32 (
    input  wire        clk,
    input  wire        en,
    input  wire        we,
    input  wire        re,
    input  wire [9:0]  addr,
    input  wire [31:0] din,
    output wire [31:0] dout
);

    RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (we),
        .A_REN       (re),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  ({32{1'b0}}),
        .A_BIST_BM   ({32{1'b0}})
    );

endmodule
