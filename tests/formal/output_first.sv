// Extrinsic port with and without the reset of ext_first, compared where the interface defines the outputs.
module output_first_proof (
    input wire        clk,
    input wire        rst_n,
    input wire        ports_open,
    input wire        push,
    input wire [95:0] push_data,
    input wire        push_first,
    input wire        push_last,
    input wire        ext_ready
);

    wire        room_rtl;
    wire [95:0] data_rtl;
    wire        first_rtl;
    wire        last_rtl;
    wire        valid_rtl;
    wire        quiet_rtl;
    wire        room_mutant;
    wire [95:0] data_mutant;
    wire        first_mutant;
    wire        last_mutant;
    wire        valid_mutant;
    wire        quiet_mutant;

    siso_output #(
        .ENGINES (4)
    ) u_rtl (
        .clk        (clk),
        .rst_n      (rst_n),
        .ports_open (ports_open),
        .push       (push),
        .push_data  (push_data),
        .push_first (push_first),
        .push_last  (push_last),
        .room       (room_rtl),
        .ext_data   (data_rtl),
        .ext_first  (first_rtl),
        .ext_last   (last_rtl),
        .ext_valid  (valid_rtl),
        .ext_ready  (ext_ready),
        .quiet      (quiet_rtl)
    );

    siso_output_mutant #(
        .ENGINES (4)
    ) u_mutant (
        .clk        (clk),
        .rst_n      (rst_n),
        .ports_open (ports_open),
        .push       (push),
        .push_data  (push_data),
        .push_first (push_first),
        .push_last  (push_last),
        .room       (room_mutant),
        .ext_data   (data_mutant),
        .ext_first  (first_mutant),
        .ext_last   (last_mutant),
        .ext_valid  (valid_mutant),
        .ext_ready  (ext_ready),
        .quiet      (quiet_mutant)
    );

    // START IN RESET
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @* begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // PORT COMPARISON
    always @* begin
        if (started) begin
            assert (valid_rtl == valid_mutant);
            assert (room_rtl == room_mutant);
            assert (quiet_rtl == quiet_mutant);
            assert (data_rtl == data_mutant);
            assert (last_rtl == last_mutant);
`ifdef EVERY_CYCLE
            assert (first_rtl == first_mutant);
`else
            if (valid_rtl) begin
                assert (first_rtl == first_mutant);
            end
`endif
        end
    end

endmodule
