// Multi-stage synchronizer for a toggle signal, with a clear taken on clock edges.
module siso_sync_clear #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire rst_n,
    input  wire clear,
    input  wire d,
    output wire q
);

    reg [STAGES-1:0] stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= {STAGES{1'b0}};
        end else if (clear) begin
            stage <= {STAGES{1'b0}};
        end else begin
            stage <= {stage[STAGES-2:0], d};
        end
    end

    assign q = stage[STAGES-1];

endmodule
