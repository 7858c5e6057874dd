// Early-late error sum over the last pass and the slot-timing loop filter.
module siso_timing #(
    parameter ENGINES = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 ports_open,

    input  wire                 decision,    // one decision per lane on this edge
    input  wire [ENGINES*5-1:0] error,
    input  wire [7:0]           gains,       // KI shift 7:4, KP shift 3:0

    output reg  [11:0]          tc_phase,
    output reg                  tc_valid,
    output reg                  done,        // correction computed
    output wire                 quiet
);

    localparam SPAN = 3780 / ENGINES;

    // INPUT STAGE

    reg [ENGINES*5-1:0] error_q;
    reg                 decision_q;
    reg                 last_q;
    reg [10:0]          decision_count;

    wire last_decision = decision_count == SPAN - 1;

    always @(posedge clk) begin
        if (decision) begin
            error_q <= error;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_q <= 1'b0;
            last_q <= 1'b0;
            decision_count <= 11'd0;
        end else begin
            decision_q <= decision;
            last_q <= decision & last_decision;
            if (decision) begin
                decision_count <= last_decision ? 11'd0 : decision_count + 11'd1;
            end
        end
    end

    // ERROR SUM

    reg signed [6:0] lane_sum;
    integer lane;

    always @* begin
        lane_sum = 7'sd0;
        for (lane = 0; lane < ENGINES; lane = lane + 1) begin
            lane_sum = lane_sum + {{2{error_q[lane*5+4]}}, error_q[lane*5 +: 5]};
        end
    end

    reg signed [6:0]  lane_sum_q;
    reg               summed;
    reg               summed_last;
    reg signed [16:0] error_sum;
    reg               sum_ready;

    always @(posedge clk) begin
        lane_sum_q <= lane_sum;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            summed <= 1'b0;
            summed_last <= 1'b0;
            error_sum <= 17'sd0;
            sum_ready <= 1'b0;
        end else begin
            summed <= decision_q;
            summed_last <= last_q;
            sum_ready <= summed_last;
            if (sum_ready) begin
                error_sum <= 17'sd0;
            end else if (summed) begin
                error_sum <= error_sum + {{10{lane_sum_q[6]}}, lane_sum_q};
            end
        end
    end

    // LOOP FILTER

    wire [3:0] kp = gains[3:0];
    wire [3:0] ki = gains[7:4];

    reg signed [16:0] proportional;
    reg signed [16:0] integral_step;
    reg               shifted;

    always @(posedge clk) begin
        if (sum_ready) begin
            proportional <= error_sum >>> kp;
            integral_step <= error_sum >>> ki;
        end
    end

    reg signed [15:0] integral;
    reg               integrated;

    wire signed [17:0] integral_sum = {{2{integral[15]}}, integral} + {integral_step[16], integral_step};
    wire signed [15:0] integral_next = (integral_sum > 18'sd32767)  ? 16'sh7fff :
                                       (integral_sum < -18'sd32768) ? 16'sh8000 :
                                       integral_sum[15:0];

    wire signed [17:0] phase_sum = {proportional[16], proportional} + {{2{integral[15]}}, integral};
    wire signed [11:0] phase_next = (phase_sum > 18'sd2047)  ? 12'sh7ff :
                                    (phase_sum < -18'sd2048) ? 12'sh800 :
                                    phase_sum[11:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shifted <= 1'b0;
            integrated <= 1'b0;
            integral <= 16'sd0;
        end else begin
            shifted <= sum_ready;
            integrated <= shifted;
            if (shifted) begin
                integral <= integral_next;
            end
        end
    end

    // CORRECTION PORT

    // A correction that finds the ports closed waits in pending until they reopen.
    reg pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tc_phase <= 12'd0;
            tc_valid <= 1'b0;
            pending <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= integrated;
            if (integrated) begin
                tc_phase <= phase_next;
            end
            tc_valid <= (integrated | pending) & ports_open;
            pending <= (integrated | pending) & ~ports_open;
        end
    end

    assign quiet = ~tc_valid;

endmodule
