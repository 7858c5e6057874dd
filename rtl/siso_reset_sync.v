// Reset synchronizer with asynchronous assertion and synchronous release.
module siso_reset_sync #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_mode,
    output wire rst_sync_n
);

    reg [STAGES-1:0] stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= {STAGES{1'b0}};
        end else begin
            stage <= {stage[STAGES-2:0], 1'b1};
        end
    end

    // the tester drives every reset directly in scan mode
    assign rst_sync_n = scan_mode ? rst_n : stage[STAGES-1];

endmodule
