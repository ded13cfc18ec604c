// Circulant rotator of 16 entries, output r takes input (r + amount) mod 16.
module ldpc_rotator #(
    parameter WIDTH = 12
) (
    input  wire [16*WIDTH-1:0] data_in,
    input  wire [3:0]          amount,
    output wire [16*WIDTH-1:0] data_out
);

    wire [16*WIDTH-1:0] by1;
    wire [16*WIDTH-1:0] by2;
    wire [16*WIDTH-1:0] by4;

    // LOG SHIFTER
    assign by1 = amount[0] ? {data_in[WIDTH-1:0], data_in[16*WIDTH-1:WIDTH]} : data_in;
    assign by2 = amount[1] ? {by1[2*WIDTH-1:0], by1[16*WIDTH-1:2*WIDTH]} : by1;
    assign by4 = amount[2] ? {by2[4*WIDTH-1:0], by2[16*WIDTH-1:4*WIDTH]} : by2;
    assign data_out = amount[3] ? {by4[8*WIDTH-1:0], by4[16*WIDTH-1:8*WIDTH]} : by4;

endmodule
