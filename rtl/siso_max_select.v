// Signed compare-select node of the max trees, keeping the left input on a tie.
module siso_max_select #(
    parameter WIDTH   = 9,
    parameter PAYLOAD = 1
) (
    input  wire signed [WIDTH-1:0] left_value,
    input  wire [PAYLOAD-1:0]      left_payload,
    input  wire signed [WIDTH-1:0] right_value,
    input  wire [PAYLOAD-1:0]      right_payload,
    output wire signed [WIDTH-1:0] value,
    output wire [PAYLOAD-1:0]      payload,
    output wire                    right_wins
);

    assign right_wins = right_value > left_value;
    assign value = right_wins ? right_value : left_value;
    assign payload = right_wins ? right_payload : left_payload;

endmodule
