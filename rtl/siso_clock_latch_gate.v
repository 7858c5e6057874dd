// Latch-based clock gate without test enable, used in the glitch-free mux.
module siso_clock_latch_gate (
    input  wire clk,
    input  wire enable,
    output wire gclk
);

    sg13g2_lgcp_1 u_cell (
        .GCLK (gclk),
        .CLK  (clk),
        .GATE (enable)
    );

endmodule
