// One buffer SRAM with its clock gate and output capture register.
module siso_buffer #(
    parameter WIDTH = 64
) (
    input  wire             clk,
    input  wire             scan_en,
    input  wire             gate,
    input  wire             enable,
    input  wire             write,
    input  wire             read,
    input  wire [9:0]       address,
    input  wire [WIDTH-1:0] din,
    output reg  [WIDTH-1:0] capture
);

    wire             gclk;
    wire [WIDTH-1:0] dout;

    siso_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    generate
        if (WIDTH == 64) begin : g_count
            siso_sram_1024x64 u_sram (
                .clk  (gclk),
                .en   (enable),
                .we   (write),
                .re   (read),
                .addr (address),
                .din  (din),
                .dout (dout)
            );
        end else begin : g_metric
            siso_sram_1024x32 u_sram (
                .clk  (gclk),
                .en   (enable),
                .we   (write),
                .re   (read),
                .addr (address),
                .din  (din),
                .dout (dout)
            );
        end
    endgenerate

    // Nothing may sit between A_DOUT and this register, because the read leaves under a
    // nanosecond of the period. It shares the SRAM's gated clock instead of taking an enable.
    always @(posedge gclk) begin
        capture <= dout;
    end

endmodule
