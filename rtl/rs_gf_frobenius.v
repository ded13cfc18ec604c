// Raises an element of GF(2^10) to the power 2^SQUARINGS, a linear map.
module rs_gf_frobenius #(
    parameter SQUARINGS = 1
) (
    input  wire [9:0] value,
    output wire [9:0] result
);

    wire [99:0] term;

    genvar i;
    generate
        for (i = 0; i < 10; i = i + 1) begin : gen_bit
            rs_gf_constant_multiplier #(
                .EXPONENT ((i << SQUARINGS) % 1023)
            ) u_basis (
                .value   ({9'd0, value[i]}),
                .product (term[10*i +: 10])
            );
        end
    endgenerate

    assign result = term[0 +: 10] ^ term[10 +: 10] ^ term[20 +: 10] ^ term[30 +: 10] ^ term[40 +: 10]
                  ^ term[50 +: 10] ^ term[60 +: 10] ^ term[70 +: 10] ^ term[80 +: 10] ^ term[90 +: 10];

endmodule
