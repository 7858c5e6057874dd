// Extrinsic output port with its skid buffer.
module siso_output #(
    parameter ENGINES = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  ports_open,

    input  wire                  push,
    input  wire [ENGINES*24-1:0] push_data,
    input  wire                  push_first,
    input  wire                  push_last,
    output wire                  room,        // a push two edges ahead still fits

    output reg  [95:0]           ext_data,
    output reg                   ext_first,
    output reg                   ext_last,
    output reg                   ext_valid,
    input  wire                  ext_ready,

    output wire                  quiet
);

    localparam WIDTH = ENGINES * 24 + 2;
    localparam DEPTH = 2;

    // OUTPUT REGISTER

    // The word stays in the output register when the ports close, with ext_valid low, and is
    // offered again once they reopen.
    reg  held;
    wire transfer = ext_valid & ext_ready;
    wire free = ~held | transfer;

    // SKID BUFFER

    reg [WIDTH-1:0] entry [0:DEPTH-1];
    reg             write_pointer;
    reg             read_pointer;
    reg [1:0]       level;

    wire empty = level == 2'd0;
    wire bypass = free & empty;
    wire buffer_write = push & ~bypass;
    wire buffer_read = free & ~empty;

    wire [WIDTH-1:0] incoming = {push_last, push_first, push_data};
    wire [WIDTH-1:0] outgoing = empty ? incoming : entry[read_pointer];
    wire             load = free & (push | ~empty);

    always @(posedge clk) begin
        if (buffer_write) begin
            entry[write_pointer] <= incoming;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            level <= 2'd0;
        end else begin
            level <= level + {1'b0, buffer_write} - {1'b0, buffer_read};
            if (buffer_write) begin
                write_pointer <= ~write_pointer;
            end
            if (buffer_read) begin
                read_pointer <= ~read_pointer;
            end
        end
    end

    // A push is seen in the level only after its edge, and the port may not drain meanwhile.
    assign room = ({1'b0, level} + {2'b00, push}) < DEPTH;

    // PORT

    wire held_next = load | (held & ~free);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= 1'b0;
            ext_valid <= 1'b0;
            ext_data <= 96'd0;
            ext_first <= 1'b0;
            ext_last <= 1'b0;
        end else begin
            held <= held_next;
            ext_valid <= held_next & ports_open;
            if (load) begin
                ext_data[ENGINES*24-1:0] <= outgoing[ENGINES*24-1:0];
                ext_first <= outgoing[ENGINES*24];
                ext_last <= outgoing[ENGINES*24+1];
            end
        end
    end

    assign quiet = ~ext_valid;

endmodule
