// Clock OR gate on a kit cell.
module siso_clock_or (
    input  wire clk0,
    input  wire clk1,
    output wire clk_out
);

    sg13g2_or2_1 u_cell (
        .X (clk_out),
        .A (clk0),
        .B (clk1)
    );

endmodule
