// Two-input clock multiplexer on a kit cell.
module siso_clock_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire select,
    output wire clk_out
);

    sg13g2_mux2_2 u_cell (
        .X  (clk_out),
        .A0 (clk0),
        .A1 (clk1),
        .S  (select)
    );

endmodule
