// A priori input port and the word buffer in front of the engines.
module siso_apr #(
    parameter ENGINES = 4
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    ports_open,

    input  wire [79:0]             apr_data,
    input  wire                    apr_first,
    input  wire                    apr_valid,
    output reg                     apr_ready,

    input  wire                    pop,             // head taken on this edge
    output wire [ENGINES*20-1:0]   head,
    output wire                    available_next,  // a head word after this edge
    output wire                    quiet
);

    localparam WIDTH = ENGINES * 20;
    localparam SPAN = 3780 / ENGINES;
    localparam DEPTH = 3;

    // PORT REGISTERS

    reg [WIDTH-1:0] word_q;
    reg             first_q;
    reg             take_q;

    always @(posedge clk) begin
        word_q <= apr_data[WIDTH-1:0];
        first_q <= apr_first;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_q <= 1'b0;
        end else begin
            take_q <= apr_valid & apr_ready;
        end
    end

    // PASS ALIGNMENT

    // Until a word marked first arrives, words are taken and dropped. A marked word always
    // starts a new pass.
    reg        expect_first;
    reg [10:0] word_count;

    wire push = take_q & (first_q | ~expect_first);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expect_first <= 1'b1;
            word_count <= 11'd0;
        end else if (push) begin
            if (first_q) begin
                word_count <= 11'd1;
                expect_first <= SPAN == 1;
            end else if (word_count == SPAN - 1) begin
                word_count <= 11'd0;
                expect_first <= 1'b1;
            end else begin
                word_count <= word_count + 11'd1;
            end
        end
    end

    // WORD BUFFER

    reg [WIDTH-1:0] entry [0:DEPTH-1];
    reg [1:0]       write_pointer;
    reg [1:0]       read_pointer;
    reg [1:0]       level;

    wire [1:0] level_next = level + {1'b0, push} - {1'b0, pop};

    always @(posedge clk) begin
        if (push) begin
            entry[write_pointer] <= word_q;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            level <= 2'd0;
        end else begin
            level <= level_next;
            if (push) begin
                write_pointer <= (write_pointer == DEPTH - 1) ? 2'd0 : write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == DEPTH - 1) ? 2'd0 : read_pointer + 2'd1;
            end
        end
    end

    assign head = (read_pointer == 2'd2) ? entry[2] :
                  (read_pointer == 2'd1) ? entry[1] : entry[0];
    assign available_next = level_next != 2'd0;

    // READY

    // Pops are not counted ahead, so the words in flight (port register and the transfer on
    // the next edge) must fit in the buffer on their own.
    wire [2:0] committed = {1'b0, level_next} + {2'b00, apr_ready};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            apr_ready <= 1'b0;
        end else begin
            apr_ready <= ports_open & (committed < DEPTH);
        end
    end

    assign quiet = ~take_q & ~apr_ready;

endmodule
